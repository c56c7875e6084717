Snowdrift-VDSP specification
============================

Snowdrift-VDSP is the vision vector DSP core of the camera processor, one per
pair of cameras. It is a VLIW core hardened as one ASAP7 macro that runs at
900 MHz. A 256-bundle program store drives a MAC slot, an ALU slot, a
load-store slot and a loop field in every cycle. The MAC slot feeds sixteen
8-bit MAC lanes, the ALU slot a sixteen-lane ALU, and the load-store slot a
unit that reads and writes an 8 KiB scratchpad of eight word-interleaved
banks. Operands come from a flip-flop register file of sixteen 128-bit
entries with five read ports, three write ports and full bypass. Image tiles
and configuration packets arrive on a 128-bit AXI4-Stream from the ISP, and
results leave on a 128-bit AXI4-Stream to the NoC bridge.

The clock follows from the pixel rate. Two 8.3-megapixel cameras at 30 frames
per second give 498 million pixels per second, and 900 MHz times sixteen MAC
lanes gives 14.4 billion MACs per second, about 29 MACs per pixel.

The behaviour at the ports, the registers, the bundle encoding and the
program-visible timing are given in the interface document
(``doc/interface.rst``). This document gives the implementation: the units,
the pipeline, the memories, clocking and reset, the timing budgets and the
floorplan.

Units
-----

The design is flat: one level, top module ``vdsp``, with no hardened
partition. Each unit is one module in one file under ``rtl/``.

=================== ============================ ===================================================== ==========
Unit                Module (instance)            Function                                              Cells
=================== ============================ ===================================================== ==========
Sequencer           ``seq`` (``u_seq``)          PC, three loop levels, halt, start, fetch             1,500
Program store       ``prog_store``               wrapper of ``fakeram_256x128``                        macro
                    (``u_prog_store``)
Bundle distribution ``issue`` (``u_issue``)      bundle register, slot registers, write-port control,  1,000
                                                 stall, WAIT and RELEASE, idle
Lane column         ``lane`` (``gen_lane[N].``   the lane's register-file slice, ALU lane, MAC lane,
                    ``u_lane``), sixteen         operand and load result registers
Register file slice ``vrf``                      ``VREG_COUNT`` x 8 bits, 5 read, 3 write, bypass      14,000
MAC lane            ``mac_lane``                 8u x 8s multiply, 24-bit accumulate, narrowing        8,000
ALU lane            ``alu_lane``                 8-bit and 16-bit operations                           3,000
Load-store unit     ``lsu`` (``u_lsu``) with     address registers, bank access, rotate, gather and    9,000
                    ``load_rotate`` and          scatter arbitration
                    ``gather_arbiter``
Scratchpad bank     ``spad_bank``                wrapper of ``fakeregfile_128x64`` with its write      macro
                    (``gen_bank[N].``            registers
                    ``u_spad_bank``), eight
Stream input        ``stream_in`` with           skid buffer, beat decode, packets, tile fill          4,000
                    ``roi_fill``
Stream output       ``stream_out``               four-entry FIFO and output register                   600
Control registers   ``csr``                      settings, interrupt status                            800
Wrappers            ``clock_gate``,              kit clock gate, reset synchronizer
                    ``reset_sync``
=================== ============================ ===================================================== ==========

The cell figures are the plan's estimates for synthesis at ``VREG_COUNT`` =
16. The flow's synthesis (run ``synth-flavours``) maps 70,762 cells, far more
than the 42,000 estimated. A trial synthesis of the same RTL with ABC's
mapping gave 69,748 cells, so the mapping is not the cause: the MAC lanes,
the ALU lanes and the load-store unit are larger than estimated.

=================================== =========== ==========
Units                               Estimate    Synthesized
=================================== =========== ==========
register-file slices (sixteen)      14,000      14,560
MAC lanes                           8,000       13,770
ALU lanes and lane registers        3,000       11,400
load-store unit and banks           9,000       19,700
stream input and tile fill          4,000       6,600
stream output                       600         1,840
sequencer, issue, control           3,300       2,480
=================================== =========== ==========

The sizing parameter is ``VREG_COUNT`` (12 to 24). One register-file entry
costs about 970 cells, so no setting brings the placed count near the
50,000 of the requirements: 12 gives 66,699 cells at synthesis. It stays at
the planned 16, because 12 saves only 5% of the cells and would shorten the
core to about 3.7:1 at 46% with the store upright.

Pipeline
--------

A bundle is named by its issue cycle ``t``, the cycle in which it reads the
register file.

======= ========= ============================================================
Cycle   Stage     Work
======= ========= ============================================================
t - 3   F1        PC to the program store address; the next PC depends only
                  on the PC and the loop registers
t - 2   F2        program store read into the bundle register
t - 1   DS        bundle fields registered next to the slots that use them
t       RD        register-file read with bypass into the operand registers
t + 1   EX, M1,   ALU operation, multiply, address generation
        AG
t + 2   M2, BA    accumulate, bank arbitration and bank address
t + 3   N1, MEM   round and shift, SRAM read and bank select
t + 4   N2, ROT   saturate, byte rotate or gather placement
t + 5   W         load and narrowed MAC results written and bypassed
======= ========= ============================================================

The ALU result is bypassed from EX to the next bundle's RD, and the
accumulator loop M2 is one cycle by architecture and is never retimed.

Load path
~~~~~~~~~

A load crosses the long axis three times: the address out to the banks, the
data back to the centre, and the data out to the lanes. A gather crosses a
fourth time with its index vector. Each crossing has a stage of its own.

- AG computes the effective address, the three word addresses and the byte
  offset, or the eight element addresses of a gather with their banks and the
  conflict degree. The gather's index vector crosses from the lanes to the
  centre here.
- BA holds the central register that drives each bank's read enable and row
  directly, so the macro's own input latch is the stage boundary. Write
  requests are registered at the bank.
- MEM takes the SRAM read data back to the centre, through the bank select,
  into the central MEM register. The read data has no capture register at
  the bank.
- ROT rotates the bytes or places the gathered elements and drives the
  lanes' load result registers.

Stalls
~~~~~~

A stall freezes the whole core, so a program never sees it except as lost
cycles. One registered signal, ``stall`` in ``issue``, holds every stage
register, and register-file writes are suppressed in a stall cycle. Each
stall condition is computed from registered state a stage ahead and passes
the ``stall`` flip-flop before it fans out to the clock-gate enables, because
a combinational stall across 300 um would set the clock period.

================================= ===================================================
Cause                             Rule
================================= ===================================================
gather or scatter bank conflict   the bundle stays in BA one cycle per element in its
                                  fullest bank
``WAIT`` with no finished row     the bundle stalls in BA until a row is finished
``SEND`` with no FIFO room        computed from the registered free count and the
                                  ``SEND`` operations in flight
================================= ===================================================

The following registers work through a stall:

- The MEM stage has a hold register beside the MEM register. On the first
  edge of any stall it takes the bank read data of the access ahead, which
  would otherwise be lost when the frozen BA register makes the bank read
  again. The MEM register stays frozen and loads from the hold register when
  the stall ends.
- A gather collects its elements in its own register over its conflict
  cycles, and a scatter writes one element per bank a cycle.
- During a stall from a ``WAIT`` or a full FIFO, store and scatter write
  requests are masked, so the tile fill owns the write port. The frozen store
  writes once after the stall. Without this, a store held by a ``WAIT`` would
  block the fill that the ``WAIT`` is waiting for.

``WAIT`` and ``RELEASE`` act as their bundle leaves BA. Every older load has
then read its bank, so the fill can never overwrite data that an older load
still has to read, and a ``RELEASE`` always takes effect before a younger
``WAIT`` is judged. The fill counts a tile row as finished only two cycles
after its last write was accepted, so a load right behind the ``WAIT`` reads
the new pixels.

Program-store writes happen only while the core is idle, so they never meet a
fetch and cause no stall.

Memories
--------

================== =================== ============= ========== ===================================== ========
Instance           Macro               Size (um)     Ports      Use                                   Power
================== =================== ============= ========== ===================================== ========
``u_prog_store``   ``fakeram_256x128`` 16.72 x 84.0  1RW        256 bundles of 128 bits               2.5 mW
``u_spad_bank``    ``fakeregfile_``    8.36 x 33.6   1R 1W,     scratchpad, 64-bit word ``w`` in      1.5 mW
(eight)            ``128x64``                        write mask bank ``w mod 8``                      each
================== =================== ============= ========== ===================================== ========

Both macros have typical-only timing views, so timing through them carries a
10% derate, and every figure that rests on them is an estimate. The project
has its own simulation models of both in ``models/``. The read port of the
banks serves loads and gathers. The write port serves stores and scatters
first, then the tile fill and scratchpad loads, which wait through
``isp_tready``. Each bank's 64 write-mask pins are driven from eight
byte-enable nets. The macros' clock-to-data is 218 ps and their setup and
hold are 50 ps, before the derate.

Clocking and reset
------------------

There is one clock, ``core_clk``, created on ``clk``. The ISP and the NoC
bridge are synchronous to it, so the block has no clock-domain crossing.

========= ============= =========== =========== ======================
Mode      ``test_mode`` ``scan_en`` Period      Use
========= ============= =========== =========== ======================
func      0             0           1.111 ns    normal operation
capture   1             0           1.111 ns    at-speed scan capture
shift     1             1           10.0 ns     scan shift
========= ============= =========== =========== ======================

In the shift mode ``scan_en`` is not held by case analysis but timed as a
data input at the shift clock, against its input delay of 4 ns, so that its
tree to every scan flip-flop and clock gate is timed. The flow leaves its
setup at the functional period out and repairs its hold.

Uncertainty is 35 ps for setup and 10 ps for hold in every mode, with 5%
on-chip variation early and late on cells and nets. Setup and hold are
signed off at SS (0.63 V, 100 C), and hold also at FF.

Clock gates are the kit's ``ICGx1`` cells behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en``. Flip-flops are swapped for scan
flip-flops and stitched into 16 chains by location in the flow. The scan
ports exist in the RTL, with ``scan_out`` tied low, so that the abstract and
the RTL agree.

``rst_n`` passes the two-flop ``reset_sync``, and the synchronized reset
reaches every unit through two register stages, the first central and the
second in each unit's region. ``csr`` and ``stream_out`` take the first stage
directly, so that ``irq`` and ``noc_tvalid`` are low within four cycles of
``rst_n`` falling. Every functional flip-flop has a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one. In test mode
the synchronizer is bypassed, so that the tester controls the reset. The
minimum reset length of 4 cycles and the behaviour of the ports in and after
reset are given in the interface document. ``isp_tready`` is cleared from the
first distribution stage, one cycle before the input stream logic enters
reset.

Timing budgets
--------------

Every functional input has an external delay of 445 ps and every functional
output one of 555 ps, counted from the mean clock arrival at the registers.
With 35 ps of setup uncertainty this leaves 631 ps inside the block for an
input and 521 ps for an output. The two ready signals take the same rule, so
``isp_tready`` is budgeted as an output and ``noc_tready`` as an input.

Every output leaves a flip-flop next to its pin. The ISP inputs enter the
two-entry skid buffer at the north pins. ``noc_tready`` is the one input
that is not registered: it enables the output register directly (load when
``noc_tvalid`` is low or ``noc_tready`` is high), because a registered ready
would repeat or drop beats. The output register, about 132 flip-flops, sits
at the south pins, so its 631 ps cover the input buffer, the enable fan-out
and the setup.

The load path stages have these estimates at SS, against 1,076 ps after
uncertainty:

====== =============================================================== ==========
Stage  Path                                                            Estimate
====== =============================================================== ==========
BA     central register, 150 um to the farthest bank, macro setup      about 300
       (55 ps with the derate)
MEM    macro clock-to-data (240 ps with the derate), 150 um back,      about 550
       eight-way bank select, setup
ROT    MEM register, 24-byte rotate, 150 um to the farthest lane,      about 450
       setup
====== =============================================================== ==========

Floorplan
---------

The outline is a rectangle of about 4:1 at 46% starting utilization, fixed at
RTL freeze from the measured synthesized area. Synthesis at ``VREG_COUNT`` = 16
gives 9,057 um2 of cells and 3,582 um2 of macros (run ``synth-flavours`` in
``runs/``), so 46% needs about 27,500 um2.

The program store is 84 um long. It was planned turned R90 at the north edge
of the spine, but the detailed router finds no access point on any pin of the
turned macro (run ``dr1-trial-route``), because its pins are M4 squares on an
edge that an M4 wire can only reach against its preferred direction. The
store therefore stands upright at the west end of the core, mirrored so that
its pins face east, and the core is 84.24 um tall (312 rows). At 46% this
gives a core about 326 um long, an aspect of about 3.87:1, which is the
nearest to 4:1 that keeps 46%. The outline figures of the placed design are
in ``runs/``.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit e2262ba. The first route and sign-off run
(runs ``route-1`` and ``signoff-1``) missed setup by 61.6 ps and hold by
9.3 ps, on paths whose causes lie in the routed clock tree and in the lack
of repair after routing, so they called for no RTL change. The outline is
fixed from the synthesized netlist of that RTL:

======================================= ==============================
Figure                                  Value
======================================= ==============================
synthesized area, cells and macros      12,662.7 um2 (macros 3,651.6)
area at floorplan, with scan flip-flops 12,736.9 um2
starting utilization                    46.1%
core                                    328.32 x 84.24 um (3.90:1)
die                                     330.48 x 87.48 um (3.78:1)
die area                                28,910.4 um2
placed utilization, routed (signoff-1)  52.0%
======================================= ==============================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The data flow has three long broadcasts: bundle control from the program
store to every lane, fill and store data to the eight banks, and load data
from the banks to every lane. The last two start at the middle of the long
axis, so the floorplan is built around a central spine, and the bundle
reaches the spine in its own stage (F2 to DS) from the store at the west end.

- The spine is the middle 64.8 um of the length. It is kept free of lane
  columns for the central units, but no region holds them there. The placer
  puts the load-store logic in its north half next to the banks and
  ``stream_out`` at the noc pins, while the sequencer, ``issue``,
  ``stream_in`` and ``csr`` settle between the program store and the spine
  (run ``place-spine``). A narrower spine and a region for ``issue`` were
  both placed and made setup worse, so the spine keeps its width.
- The program store stands upright at the west core edge, flush with the
  north edge, with its pins facing east.
- The banks stand upright in one row along the north edge, four on each side
  of the spine, spread evenly and flush with the north core edge, with their
  pins facing the centre (west banks MY, east banks R0). The write registers
  of each bank sit in the channel at its pin edge. Gaps between macros and
  from a macro to the core edge are either zero or at least 14 um, so that
  every row segment gets taps.
- The sixteen lanes form columns about 13.5 um wide south of the banks, lanes
  0 to 7 west of the spine and 8 to 15 east of it. A column holds the lane's
  register-file slice with its read and bypass muxes, its ALU lane and its
  MAC lane, so register reads, bypass and the MAC and ALU stay inside the
  column. No lane column lies in the spine, which would fill it to over 80%
  after scan and repair. Placement regions, found by hierarchy name, keep the
  columns.

Pins
~~~~

====== ================================================================== =====
Edge   Pins                                                               Count
====== ================================================================== =====
north  ``isp_tdata``, ``isp_tvalid``, ``isp_tready``, ``isp_tlast``,      133
       ``isp_tuser``, centred over the spine
south  ``noc_tdata``, ``noc_tvalid``, ``noc_tready``, ``noc_tlast``,      132
       ``noc_tuser``, centred under ``stream_out``
west   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,       37
       ``scan_out``, ``irq``
====== ================================================================== =====

The 133 north pins over the 64.8 um spine are about 0.49 um apart, which is
about ten M5 tracks. The west pins lie along the program store and reach the
core over it on M5 and above.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps, with the block's
supply pins on M9. Each macro's M4 rails join the grid through a macro grid. Static IR drop
is at most 2% on each rail with 1.5 mW per bank and 2.5 mW for the program
store. Because the drop of this block adds to the drop of the chip's grid
above it, the 2% is this block's share.

Clock tree
~~~~~~~~~~

The clock enters at the west edge. A trunk carries it to the middle of the
core, from which the tree is balanced over the whole length. The SRAM clock
pins join the register tree rather than a separate macro tree. Registers at
the ports lie within the kit's skew window of the mean arrival.

Each SRAM has a clock buffer of its own beside its clock pins, fed from the
ungated net of the register tree that brings the macro about 40 ps ahead of
the flip-flops' mean arrival at SS. Every SRAM input needs about 55 ps of
hold with the derate, and the early macro clock covers most of it, while the
bank address and data stage has several hundred ps of setup to spare.

The tree is held to these budgets at SS and at FF, with routed parasitics:

=============================================== ========
Figure                                          Budget
=============================================== ========
insertion delay, latest flip-flop               550 ps
skew over all flip-flops                        100 ps
skew over the SRAM clock pins                   60 ps
=============================================== ========

The insertion delay is bounded because the 5% derates act on the part of
the launch and capture paths that the tree does not share, so each 100 ps of
latency below the common point costs up to 10 ps of setup. The skew budget
is about one tenth of the period. The clock gates of the register-file
entries and of the pipeline stages add one cell and one branch of their own
to every gated flip-flop, which the tree builder balances only coarsely
against the ungated ones, and every picosecond of skew between a launching
and a capturing flip-flop on a short path must be paid for with hold
buffers.

The tree builder clusters the 426 clock gates as macro sinks, up to four on
one leaf buffer within 168 um, and leaves the gates' own clock pins about
150 ps apart. The tree is therefore balanced by branch after it is built. A
branch is a clock gate with the flip-flops below it, or the ungated
flip-flops on one net of the register tree. Each branch whose mean arrival
lies more than 8 ps before the 85th percentile of all branches gets a
``BUFx4`` in front of its gate, or at the centre of its flip-flops, and the
step repeats until no branch is early. It runs once after the tree is
built, with placement parasitics and the platform's clock wire estimate, and
again on the global routes ahead of the repair of the global route stage,
because routing lengthens the branches unevenly. The latest branches are
left as they are, so the insertion delay is not raised.

Cell flavours
-------------

LVT is unrestricted and is the first flavour, so it gives the flip-flops and
the clock buffers. SLVT is allowed on at most 25% of the cells. RVT may be
used for leakage recovery.

Cell budget
-----------

The units sum to about 42,000 logic cells at synthesis. Scan, the clock tree,
repair and above all hold buffers add about 11,000 more, because every SRAM
input needs 50 ps of hold at every corner. Driving each bank's 64 mask pins
from eight byte-enable nets cuts the SRAM inputs that need hold buffers from
1,290 to about 840. The measured counts are given under Units.

Release 1.1
-----------

Release 1.1 adds the interrupt cause ``FILL_STALL`` to the signed-off
layout of release 1.0 as an ECO, and the released design stays buildable as
it is. The fill stops the ISP stream when a tile row's first written beat
needs a buffer and none is free (``take_wait`` in ``roi_fill``, with
``free_count`` at 0). The ISP back end streams in real time, so such a hold
means that the program has fallen behind the frame. The rules at the ports
are in the interface specification, section Fill stall.

The change is small. In ``csr``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` grow to
four bits, and the ``irq`` register reads the new pair. ``roi_fill`` gives
its buffer stall to ``csr``, and two flip-flops track the pixel beats ahead
of a clear of the stall bit, so that the clear acts in stream order without
holding the stream. The fill's busy flag no longer counts a beat held for a
buffer, so that a packet taken when idle right behind it can start a
program that frees one.

=============================== ==============================================
Item                            Release 1.1
=============================== ==============================================
RTL, model and bench changes    patches in ``eco/``, applied by ``make
                                eco1-src`` to a copy in ``build/eco1/src``
equivalence reference           synthesis of the patched copy (``make
                                eco1-synth``)
start database                  release 1.0's final database
ECO script                      ``eco/eco1.tcl``
sign-off configuration          ``signoff/vdsp_eco1.toml``, named
                                ``vdsp_eco1``, with release 1.0's limits
kept from the start             ports, placement, pins, pin order, outline
own targets                     no start cell moved, bounds on the cells
                                added and the nets rerouted
=============================== ==============================================

The ECO script places the new cells in free sites beside their loads and
moves no start cell. It clocks each new flip-flop from the leaf of the
register tree that clocks the ``csr`` or ``roi_fill`` registers beside it,
as a scan flip-flop stitched into the nearest chain. It repairs only the new
and changed endpoints, with every other cell and net untouchable, and routes
only the new and changed nets. Release 1.0's repair round is not run,
because it repairs hold over the whole design and routes every net again
from its guides.

The detailed router opens every window of the die in its first pass and may
move any regular wire that it meets, so the route runs in a session of its
own on the placed DEF, in which every net that keeps its wires is a special
net with its shapes as special wires. The router holds those as they are and
routes the changed nets alone; their wires go back into the ECO's database
through the wire codec, and no other net's wires are written there. A
violation that the router leaves against a held net rips that net up too,
and a new session routes it with the changed nets, in up to three attempts,
so that the rerouted nets are the changed nets and the few held nets beside
a violation.
