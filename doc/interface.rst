Snowdrift-VDSP interface
========================

Snowdrift-VDSP is a VLIW vector DSP core. It is programmed and fed through one
128-bit AXI4-Stream from the ISP and returns results on a second 128-bit
AXI4-Stream to the NoC bridge. There is no register read path: the program,
its settings, lookup tables, tile-table entries and image pixels all arrive on
the input stream, and the only outputs are result beats and an interrupt.

This document gives everything that is visible at the ports: the ports, the
input beat kinds and configuration packets, the registers, the tile fill, the
bundle encoding and its operations, the timing that a program can see, and
the outcome wherever two requests meet on one register, word or resource.
The reference model in ``model/`` implements it bit for bit.

It describes release 1.0.1. Rules marked *(release 1.1)* hold only in
release 1.1, which adds the interrupt cause ``FILL_STALL`` and is deferred.

Ports
-----

All signals are synchronous to ``clk`` except ``rst_n``.

============== ===== ===== ====================================================
Port           Dir   Width Function
============== ===== ===== ====================================================
``clk``        in    1     core clock, 900 MHz; 100 MHz during scan shift
``rst_n``      in    1     reset, active low, asynchronous to ``clk``
``test_mode``  in    1     scan test mode, static; 0 in operation
``scan_en``    in    1     scan shift enable; 0 in operation
``scan_in``    in    16    scan chain inputs
``scan_out``   out   16    scan chain outputs; not defined in operation
``irq``        out   1     interrupt, level, registered
``isp_tdata``  in    128   sixteen pixels or a configuration word
``isp_tvalid`` in    1     input beat valid
``isp_tready`` out   1     input beat accepted; registered, low in reset
``isp_tlast``  in    1     last beat of an image line or of a packet
``isp_tuser``  in    2     beat kind, see below
``noc_tdata``  out   128   result vector
``noc_tvalid`` out   1     output beat valid; registered, low in reset
``noc_tready`` in    1     output beat accepted
``noc_tlast``  out   1     last beat of a result block
``noc_tuser``  out   1     first beat of a result block
============== ===== ===== ====================================================

A beat transfers on a rising edge of ``clk`` at which valid and ready are both
high. Byte ``i`` of a 128-bit word is bits ``8*i+7`` to ``8*i``. Multi-byte
fields are little-endian.

Input stream
------------

Beat kinds
~~~~~~~~~~

============= ========================================================
``isp_tuser`` Beat
============= ========================================================
0             pixel beat
1             pixel beat that starts a frame (first beat of line 0)
2             configuration payload beat
3             configuration header beat (first beat of a packet)
============= ========================================================

A pixel beat carries sixteen 8-bit pixels, pixel ``x + i`` in byte ``i``,
where ``x`` is 16 times the beat's index in its line. ``isp_tlast`` on a pixel
beat ends the image line. Lines longer than 4,096 pixels (256 beats) are not
supported, and beats beyond that are dropped.

A configuration packet is a header beat followed by zero or more payload
beats, and ends at the beat with ``isp_tlast`` high. A header beat always
starts a new packet, which ends any packet still open. A payload beat outside
a packet is dropped. A pixel beat inside a packet ends the packet and is taken
as a pixel beat.

Configuration beats and pixel beats are processed in stream order.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

The header's bits 1 to 0 give the packet type.

==== ================== ============= ==========================================
Type Packet             Taken         Header fields and payload
==== ================== ============= ==========================================
0    control write      at once       payload beats are register writes; only
                                      tile-table entries and ``IRQ_CLEAR``
                                      are written, other addresses ignored
1    register write     when idle     payload beats are register writes to any
                                      register
2    program load       when idle     header bits 23 to 16: first bundle
                                      address ``a``; payload beat ``k`` is the
                                      bundle at ``(a + k) mod 256``
3    scratchpad load    when idle     header bits 24 to 16: first line ``l``;
                                      payload beat ``k`` is written to
                                      scratchpad line ``(l + k) mod 512``
==== ================== ============= ==========================================

Header bits not named above are ignored. A register-write payload beat writes
the 32-bit value in bits 63 to 32 to the register whose address is in bits
7 to 0. Other payload bits are ignored.

A packet "taken when idle" is held at its header until the core is idle, and
the input stream stops behind it (``isp_tready`` falls once the two-entry input
buffer is full). The beats behind a ``START`` in its packet wait in the same
way, until the program that it started has halted. The core is idle when the
sequencer is halted and every bundle issued before the halt has completed. So a
setting, a lookup table or a program never changes under a running program, and
a program sent between frames waits until the program of the previous frame has
halted. Control writes (type 0) are taken at once, because only the tile fill
reads the tile table, and it reads it in stream order.

A control packet behind a beat that the fill holds is taken while that beat
is held if no pixel, tile-table or scratchpad beat lies between them. With
such a beat between them, it may wait until the held beat is written. Its
tile-table writes wait behind the held beat in stream order, and so does
every beat after them. *(release 1.1)* Its ``IRQ_CLEAR`` writes act as
given under `Fill stall`_ in either case.

A packet taken when idle whose header follows a pixel beat
that the fill holds for want of a free buffer is taken while that beat is
held, once the core is idle, if no other pixel, tile-table or scratchpad
beat lies between them in the stream. Control packets that write no
tile-table entry may lie between. So a program halted while it holds both
buffers can still be started, and it can release one. With such a beat
between them, the packet waits until the held beat has been written. Such a
packet must not write ``TILE_CFG``, ``FRAME_LINES``, ``BUF_BASE0``,
``BUF_BASE1`` or a tile-table entry, because where the held beat is written
is then unspecified.

A scratchpad line is 16 bytes at byte address ``16 * l``.

Registers
---------

All registers reset to 0. Bits not listed are ignored on write.

======= ================ ==========================================================
Address Register         Fields
======= ================ ==========================================================
0x00    ``START``        write only: bits 7 to 0 are the first bundle address; a
                         write starts the sequencer there
0x01    ``MAC_CFG``      bits 3 to 0: narrowing shift ``s``; bit 4: signed
                         saturation
0x02    ``TILE_CFG``     bits 1 to 0: tile width code ``w`` (tile width
                         ``16 << w`` pixels; 3 is taken as 2); bits 6 to 4: tile
                         height code ``h`` (tile height ``1 << h`` lines; 7 is
                         taken as 6)
0x03    ``FRAME_LINES``  bits 11 to 0: frame height in lines; 0 means 4,096
0x04    ``BUF_BASE0``    bits 8 to 0: first scratchpad line of tile buffer 0
0x05    ``BUF_BASE1``    bits 8 to 0: first scratchpad line of tile buffer 1
0x06    ``IRQ_ENABLE``   bits 3 to 0: interrupt enables, as ``IRQ_STATUS``
0x40 +  ``TILE_ENTRY``   entry ``e`` (0 to 63) of the tile table: bits 7 to 0
``e``                    tile column; bits 16 to 8 line offset inside the tile
                         buffer; bit 31 valid
0x80    ``IRQ_CLEAR``    write only: each 1 clears that bit of ``IRQ_STATUS``
======= ================ ==========================================================

``IRQ_STATUS`` is internal and has four bits:

=== ================= ======================================================
Bit Name              Set when
=== ================= ======================================================
0   ``HALTED``        the core becomes idle after a ``HALT`` bundle
1   ``RELEASE_ERROR`` a ``RELEASE`` executes with no tile buffer held
2   ``FRAME_END``     the last beat of a frame's last line enters the fill
3   ``FILL_STALL``    the fill holds a pixel beat that it would write,
                      because no tile buffer is free *(release 1.1)*
=== ================= ======================================================

A ``START``'s first bundle issues in the cycle that ends at edge ``e + 7``,
where ``e`` is the edge at which its payload beat is transferred with no beat
waiting ahead of it. ``HALTED`` is set at the edge that ends cycle ``t + 7``
of a ``HALT`` bundle issued in cycle ``t``, and ``RELEASE_ERROR`` at the edge
that ends cycle ``t + 3`` of a ``RELEASE`` issued in cycle ``t``, stall
cycles not counted.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, one
cycle after the bit is set. If a bit is set and cleared in the same cycle,
it is set. An ``IRQ_CLEAR`` write acts at the second rising edge after its
payload beat is transferred, when the input buffer is empty ahead of it, and
``irq`` falls one cycle later. A clear of ``FILL_STALL`` may act later, as
`Fill stall`_ gives.

Release 1.0.1 has bits 2 to 0 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and
ignores bits above 2 of an ``IRQ_ENABLE`` write. Software that writes ones
to those bits, such as an enable of all ones, enables ``FILL_STALL`` in
release 1.1.

Tile fill
---------

The fill writes the pixels of each frame into two tile buffers in the
scratchpad, following the region-of-interest addressing of the area
segmentation processor (A. Smeets, *Hardware development of the Area
Segmentation Processor*, sections 3.2.3 and 4.5): line and column counters
are split into a tile index and an offset inside the tile, tile bases come
from a configured table, and pixels outside every region are dropped.

Counters
~~~~~~~~

A pixel beat with ``isp_tuser`` 1 sets the line ``y`` and the beat column
``x`` to 0. Every pixel beat advances ``x`` by 16, and a pixel beat with
``isp_tlast`` sets ``x`` to 0 and advances ``y`` by one. Let ``W = 16 << w``
and ``H = 1 << h``. A beat lies in tile row ``y >> h`` and tile column
``x / W``, at line ``y mod H`` and column ``x mod W`` inside the tile. Lines
at or beyond ``FRAME_LINES`` are dropped, and so is every pixel beat after a
reset until the first beat with ``isp_tuser`` 1.

Tile table
~~~~~~~~~~

The valid entries of the tile table, from entry 0 up to the first invalid
one, list the selected tile columns of a tile row in strictly ascending order.
A pointer ``p`` is 0 at the start of each line. A beat in tile column ``c`` is
written when entry ``p`` is valid and holds column ``c``. On the last beat of
each tile column (column inside the tile ``W - 16``), ``p`` advances by one if
entry ``p`` is valid and holds ``c``. Every other beat is dropped. So 64
entries can select tiles anywhere in a line up to 4,096 pixels wide, and the
same table serves every tile row until it is written again.

A written beat goes to scratchpad line::

    (BUF_BASE[b] + offset[p] + (y mod H) * (W / 16) + (x mod W) / 16) mod 512

where ``b`` is the buffer that the current tile row holds. The sixteen pixels
fill the line in order, so a tile is stored row after row, ``W`` bytes a row.

A tile-table write applies to every pixel beat after its packet in the stream
and to none before it. A table written in the middle of a line keeps the
pointer ``p``, so tables should be written between lines.

Buffers and credits
~~~~~~~~~~~~~~~~~~~

The fill and the program share two tile buffers through three counts, all
reset to their first values: free buffers (2), finished rows (0) and buffers
held by the program (0).

- A tile row takes a free buffer at its first written beat. Buffers are taken
  alternately, buffer 0 first after a reset. If no buffer is free, the fill
  stops, with ``isp_tready`` low, until one is released.
- A tile row is finished at the end of its last line (line ``H - 1`` inside
  the tile) or at the end of line ``FRAME_LINES - 1``, whichever comes first.
  A finished row that took a buffer adds one finished row. A row in which
  nothing was written neither takes nor finishes a buffer.
- A start of frame while a row that took a buffer is open finishes that row.
- A ``WAIT`` bundle takes one finished row, which the program then holds. If
  none is finished, the core stalls until one is.
- A ``RELEASE`` bundle returns the oldest held buffer to the fill. A
  ``RELEASE`` with no buffer held is ignored and sets ``RELEASE_ERROR``.

The program holds its buffers in the order in which they were filled, so its
``k``-th ``WAIT`` after a reset gets buffer ``k mod 2``.

Fill stall
~~~~~~~~~~

*(release 1.1)* A held stream means that the program has fallen behind the
frame, because the ISP streams in real time. ``FILL_STALL`` tells software
so without its watching the stream. The fill passes each beat through three
stages: the command stage, the lookup stage, and the take stage, at which a
tile row's first written beat takes a buffer. A beat transferred at rising
edge ``e``, with the input buffer and the fill empty ahead of it, is in the
command stage from edge ``e + 1``, in the lookup stage from ``e + 2`` and in
the take stage from ``e + 3``.

- ``FILL_STALL`` is set at every rising edge that ends a cycle in which the
  take stage holds a beat that would be written and needs a buffer while
  none is free. For the beat above it is first set at edge ``e + 4``, and
  ``irq`` rises at ``e + 5`` when the cause is enabled. The bit stays set
  after the beat has been written, until it is cleared.
- A written beat leaves the take stage when it takes its buffer, or
  passes on to its write if its row already holds one. It then waits for
  the scratchpad write port, which a store may hold (see `Requests that
  meet`_), and a beat behind it waits in the take stage meanwhile.
- A beat that would be dropped never sets it. Nor does a hold for any other
  reason: a header held until the core is idle, a full input buffer behind a
  held beat, a scratchpad write port taken by a store, or a reset. A reset
  clears the bit, and a stall that lasts into a reset leaves it clear.
- A clear of ``FILL_STALL`` acts in stream order. If a pixel beat ahead of
  it in the stream is still in the lookup or take stage, the clear acts at
  the rising edge at which the last such beat leaves the take stage,
  written or dropped. Otherwise it acts as a clear of the other bits does.
  So an ``IRQ_CLEAR`` behind a held beat acts at the edge at which that
  beat is written. A beat behind the clear that is then held sets the bit
  again at the edge that ends its first cycle in the take stage. It waits
  in the lookup stage if it entered that stage before the hold began, and
  in the command stage otherwise, so the bit is set again at the first or
  the second edge after the clear acts, and ``irq`` is low for one or two
  cycles. A clear that arrives while an earlier clear of the bit still waits
  takes its place, and the bit is then cleared once, at the later clear's
  edge.
- ``FRAME_END`` is set at the rising edge at which the frame's last beat
  enters the lookup stage (``e + 2`` for the beat above), which is ahead of
  its take. An ``IRQ_CLEAR`` behind that beat always acts
  after the set, including when the beat is held, so ``FRAME_END`` keeps
  stream order without waiting.
- ``START`` and the other register writes of a packet taken when idle are
  not held back by a held beat, as given under `Configuration packets`_.

A ``RELEASE`` acts on the free count at a time that this document does not
give to the cycle. When a ``RELEASE`` and a tile row's first written beat
meet, it is unspecified whether the beat is held first, and so whether
``FILL_STALL`` is set. A row's first written beat that comes while the
program is halted and no buffer is free always sets it.

Scratchpad
----------

The scratchpad holds 8 KiB at byte addresses 0 to 8,191, in eight banks of
128 words of 64 bits. Word ``a >> 3`` holds byte ``a``, and word ``n`` lies in
bank ``n mod 8`` at row ``n >> 3``. A 128-bit access at any byte address
touches at most three consecutive words, which always lie in different banks.

Bundles
-------

The program store holds 256 bundles of 128 bits. A bundle has a control
field, a MAC slot, an ALU slot and a load-store (LS) slot, which act together.
Fields named *reserved* must be 0.

========= =================== ===========================================
Bits      Field               Use
========= =================== ===========================================
127:112   ``loop_count``      ``LOOP``: iterations
111:104   ``loop_end``        ``LOOP``: last bundle of the body
103:96    ``loop_start``      ``LOOP``: first bundle of the body
95:93     ``ctrl_op``         control operation
92:87     reserved
86:82     ``mac_dst``         MAC: destination of the narrowed result
81:74     ``mac_coef``        MAC: signed 8-bit coefficient
73:69     ``mac_src``         MAC: pixel register
68:66     ``mac_op``          MAC operation
65:58     ``alu_imm``         ALU: 8-bit immediate
57        ``alu_imm_sel``     ALU: operand B is the immediate
56:52     ``alu_dst``         ALU: destination
51:47     ``alu_b``           ALU: operand B register
46:42     ``alu_a``           ALU: operand A register
41        ``alu_wide``        ALU: 16-bit elements
40:37     ``alu_op``          ALU operation
36:28     ``ls_inc``          LS: signed post-increment of the address
                              register
27:15     ``ls_offset``       LS: 13-bit offset or address
14:10     ``ls_index``        LS: index register of a gather or scatter
9:5       ``ls_reg``          LS: destination of a load or gather; data of a
                              store or scatter
4:3       ``ls_areg``         LS: address register
2:0       ``ls_op``           LS operation
========= =================== ===========================================

There are ``VREG_COUNT`` vector registers ``v0`` and up, of 128 bits (16
as built). A register number at or above ``VREG_COUNT`` reads as 0 and is not
written. Lane ``i`` of a register is byte ``i``. A 16-bit element ``j`` is
bytes ``2j`` and ``2j + 1``.

Control field
~~~~~~~~~~~~~

=========== ============ ================================================================
``ctrl_op`` Operation    Action
=========== ============ ================================================================
0           ``NOP``
1           ``LOOP``     opens a loop over bundles ``loop_start`` to ``loop_end``,
                         ``max(loop_count, 1)`` times
2           ``WAIT``     takes a finished tile row; stalls until one exists
3           ``RELEASE``  returns the oldest held tile buffer
4           ``HALT``     halts the sequencer after this bundle
5 to 7      ``NOP``
=========== ============ ================================================================

Sequencing. After ``START`` the sequencer issues one bundle a cycle in address
order, wrapping from 255 to 0, until a ``HALT`` bundle. Bundles after the
``HALT`` bundle are not executed. A ``LOOP`` bundle at address ``a`` opens a
loop whose body must start at ``a + 2`` or later, so bundle ``a + 1`` runs once
before it, and must lie inside every enclosing loop's body. Addresses count
on from ``a`` modulo 256, so a body may run across 255 to 0. After the last
bundle of the innermost open loop, the sequencer goes back to its first bundle
until the loop has run its count, then closes the loop. When loops end on the
same bundle, the inner one closes first and the outer one then decides the
next bundle in the same cycle. Up to three loops may be open. A ``LOOP`` with
three open is ignored. Loops cost no cycle.

A ``START`` write is a type 1 register write, so it waits until the core is
idle. It closes every open loop. A reset halts the sequencer and closes every loop, and keeps the
contents of the program store and the scratchpad.

MAC slot
~~~~~~~~

Every lane ``i`` has a 24-bit signed accumulator ``acc``. The product is
``p * c``, with ``p`` byte ``i`` of ``mac_src`` taken as unsigned and ``c``
= ``mac_coef`` taken as signed, the same in every lane.

========== =========== =========================================================
``mac_op`` Operation   Action in each lane
========== =========== =========================================================
0          ``NOP``
1          ``MAC``     ``acc = acc + p * c``
2          ``MUL``     ``acc = p * c``
3          ``NMUL``    writes ``narrow(acc)`` to ``mac_dst``, then
                       ``acc = p * c``
4          ``NARROW``  writes ``narrow(acc)`` to ``mac_dst``, then ``acc = 0``
5 to 7     ``NOP``
========== =========== =========================================================

The accumulator wraps modulo 2^24. ``narrow(acc)`` with shift ``s`` and
signed flag ``g`` from ``MAC_CFG`` is computed as::

    r = (acc + (s > 0 ? 1 << (s - 1) : 0)) >> s     arithmetic, without overflow
    g = 0: result = min(max(r, 0), 255)
    g = 1: result = min(max(r, -128), 127), as a two's-complement byte

``MAC``, ``MUL`` and ``NMUL`` are the MAC operations counted in the workload
figure. ``NMUL`` narrows the finished sum and starts the next one in the same
cycle, so a convolution keeps all sixteen MACs busy.

ALU slot
~~~~~~~~

Operand A is register ``alu_a``. Operand B is register ``alu_b``, or with
``alu_imm_sel`` the immediate in every element (zero-extended to 16 bits when
``alu_wide``). With ``alu_wide`` 0 the operation acts on sixteen 8-bit
elements, with 1 on eight 16-bit elements. All values are unsigned, and
results wrap to the element width unless saturating.

========== ========= ============================================================
``alu_op`` Operation Result in each element
========== ========= ============================================================
0          ``NOP``   none
1          ``ADD``   ``a + b``
2          ``SUB``   ``a - b``
3          ``ADDS``  ``a + b``, saturating at the largest value
4          ``SUBS``  ``a - b``, saturating at 0
5          ``AND``   ``a & b``
6          ``OR``    ``a | b``
7          ``XOR``   ``a ^ b``
8          ``MIN``   smaller of ``a`` and ``b``
9          ``MAX``   larger of ``a`` and ``b``
10         ``ABSD``  ``|a - b|``
11         ``SHL``   ``a << (b mod 8)``, or ``mod 16`` when wide
12         ``SHR``   ``a >> (b mod 8)``, or ``mod 16`` when wide
13         ``MOV``   ``b``
14         ``SEND``  none; sends register ``alu_a`` to the output stream
15         ``AVG``   ``(a + b + 1) >> 1``
========== ========= ============================================================

Every operation but ``NOP`` and ``SEND`` writes ``alu_dst``. ``SEND`` sets the
beat's ``noc_tuser`` from ``alu_imm`` bit 0 and ``noc_tlast`` from bit 1.

Load-store slot
~~~~~~~~~~~~~~~

The LS slot has four 13-bit address registers ``a0`` to ``a3``. The
effective address is ``EA = (a[ls_areg] + ls_offset) mod 8192``. After a
``LD``, ``ST``, ``GATHER`` or ``SCATTER`` the address register becomes
``(a[ls_areg] + ls_inc) mod 8192``, with ``ls_inc`` signed. The next bundle
sees the new value.

========= ============ ==============================================================
``ls_op`` Operation    Action
========= ============ ==============================================================
0         ``NOP``
1         ``LD``       ``ls_reg`` byte ``i`` = scratchpad byte ``(EA + i) mod 8192``
2         ``ST``       scratchpad byte ``(EA + i) mod 8192`` = ``ls_reg`` byte ``i``
3         ``GATHER``   ``ls_reg`` element ``j`` = the 16-bit value at
                       ``A_j = (EA + 2 * index_j) mod 8192`` with bit 0 cleared,
                       where ``index_j`` is element ``j`` of ``ls_index``
4         ``SCATTER``  the 16-bit value at ``A_j`` = element ``j`` of ``ls_reg``
5         ``SETA``     ``a[ls_areg] = ls_offset``
6, 7      ``NOP``
========= ============ ==============================================================

``LD`` and ``ST`` may use any byte address, aligned or not, and take one cycle.
A ``GATHER`` or ``SCATTER`` takes as many cycles as the largest number of its
eight elements that fall in one bank: one without bank conflicts and eight at
worst. The extra cycles stall the whole core and are otherwise invisible.

Timing seen by a program
------------------------

A bundle reads its registers in its issue cycle ``t``. A result is usable by
a bundle issued at the cycle given below. A bundle issued earlier reads the
older value, because there are no interlocks.

=================================== ==========
Result                              Usable at
=================================== ==========
ALU result                          ``t + 1``
``LD`` and ``GATHER`` result        ``t + 5``
narrowed MAC result (``NMUL``,      ``t + 5``
``NARROW``)
accumulator, to the next MAC op     ``t + 1``
address register                    ``t + 1``
=================================== ==========

Stall cycles do not count: a stall freezes the whole core, so every result
lands in its nominal program cycle. The core stalls for the conflict cycles of
a ``GATHER`` or ``SCATTER``, for a ``WAIT`` with no finished row, and for a
``SEND`` while the output FIFO has no room. Store and scatter writes are held
back during a stall for a ``WAIT`` or a full output FIFO, so the tile fill can
use the write port, and the frozen store writes once after the stall.

A ``WAIT`` and a ``RELEASE`` act two cycles after their issue cycle, in the
bank-access stage of the LS pipeline, after every older load has read the
scratchpad. So a load of the last vector of a
buffer followed by a ``RELEASE`` of it returns the old pixels, and a
``RELEASE`` followed by a ``WAIT`` never waits on itself. A load in the
``WAIT`` bundle itself reads the row that the ``WAIT`` takes, and a load in
the ``RELEASE`` bundle itself still reads the released buffer.

The sustained rate is one bundle a cycle: sixteen MACs, one ALU operation and
one load or store per cycle.

Requests that meet
------------------

================================================ ===============================================
Case                                             Outcome
================================================ ===============================================
two results land on one register in one cycle    the ALU result wins over a load or gather
                                                 result, which wins over a narrowed MAC result
MAC and LS slots of one bundle name one          the load result is written, because both land
destination                                      at ``t + 5``
a register read before its producer's latency    the older value
``LD`` or ``GATHER`` in the bundle right after   the bytes that the store writes are
a ``ST`` or ``SCATTER`` that writes some of the  unspecified in the result; every later bundle
same bytes                                       reads the new bytes
``ST`` then ``ST`` or ``SCATTER`` to one byte    program order: the later bundle's byte remains
two ``SCATTER`` elements on one byte             the higher-numbered element's byte remains
two ``GATHER`` elements on one word              both get the word's value
a store or scatter and the tile fill or a        unspecified which write remains, because a
scratchpad load on one word                      store held by a stall writes after the fill;
                                                 when both want the write port in one cycle
                                                 the store takes it
a load and a fill write on one word              unspecified; the buffer protocol keeps them
                                                 apart
program load and bundle fetch                    a program load waits until the core is idle,
                                                 so no fetch happens during it
tile-table write and the fill                    in stream order, see Tile table
configuration packet while a program runs        type 0 at once; types 1, 2, 3 wait at the
                                                 header until the core is idle
``RELEASE`` with no buffer held                  ignored; ``RELEASE_ERROR`` is set
a fill tile row needing a third buffer           the fill stops until a ``RELEASE``, and
                                                 ``FILL_STALL`` is set *(release 1.1)*
``RELEASE`` and a tile row's first written beat  unspecified whether ``FILL_STALL`` is set
``IRQ_CLEAR`` behind a held beat                 acts after the beat is written *(release 1.1)*
a packet taken when idle right behind a held     taken once the core is idle, if no fill beat
beat                                             lies between
``SEND`` with the output FIFO full               the core stalls until there is room
``SETA`` or increment and the next bundle        the next bundle sees the new address
================================================ ===============================================

Output stream
-------------

Each ``SEND`` produces one beat in program order: ``noc_tdata`` is the
register's value at the ``SEND``'s issue, ``noc_tuser`` and ``noc_tlast``
come from the immediate. The core holds up to four beats in a FIFO behind the
output register, and ``noc_tvalid`` stays high with the beat unchanged until
``noc_tready`` is high. No beat is dropped or repeated.

Reset
-----

``rst_n`` is synchronized to ``clk`` by two flip-flops, and the synchronized
reset reaches every unit through one or two register stages. ``rst_n`` must stay low
for at least 4 cycles of ``clk``: a shorter pulse can fall between the edges
at which the synchronizer samples it. Every control flip-flop has a synchronous reset,
so four cycles clear every pipeline, FIFO and handshake. The SRAM contents are
kept. In test mode (``test_mode`` 1) the synchronizer is bypassed and
``rst_n`` acts directly, so the tester controls the reset.

The reset of the block acts as follows:

- ``isp_tready`` falls one cycle before the input stream logic enters reset
  and rises no earlier than the cycle after it leaves reset, so no beat is
  taken by logic in reset. It is high at most 8 cycles after ``rst_n`` rises,
  and a beat offered in the first cycle in which it is high is accepted.
- ``noc_tvalid`` and ``irq`` are low from at most 4 cycles after ``rst_n``
  falls until the core produces a beat or an interrupt after the reset.
- The sequencer is halted, and the tile-buffer counts, tile table,
  registers, address registers and ``IRQ_STATUS`` are cleared. The vector
  registers and the accumulators are not cleared, and their values are
  unspecified until a program writes them.
- The ISP is not reset with the block and may resume in the middle of a packet
  or a line. After a reset the input stream drops configuration payload beats
  until the next header beat (``isp_tuser`` 3), which is taken, and pixel
  beats until the next start of frame (``isp_tuser`` 1), which is taken.
  So a complete packet that follows a reset is taken, and only the remainder
  of a broken one is lost.
