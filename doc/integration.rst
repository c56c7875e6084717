Snowdrift-VDSP integration
==========================

Snowdrift-VDSP is delivered to the camera-processor top as one ASAP7 hard
macro, ``vdsp``, clocked at 900 MHz and placed four times on the chip. It is
flat, with one clock, one reset, two 128-bit AXI4-Stream ports and sixteen
scan chains. The top reads it through the views that ``make views`` writes
from the final routed database:

===================== ==========================================================
View                  Contents
===================== ==========================================================
``vdsp.gds``          layout of the block, standard cells merged
``vdsp.lef``          abstract: outline, pins, supply pins and obstructions
``vdsp.v``            final netlist, without fill, tap and decap cells
``vdsp.spef``         extracted parasitics, one set for every corner
``vdsp.sdc``          functional-mode constraints as written by the timer
``vdsp_SS.lib``       timing model at SS, 0.63 V, 100 C
``vdsp_FF.lib``       timing model at FF, 0.77 V, 0 C
===================== ==========================================================

The figures below are those of release 1.0.1, from the final layout and
from the views written from it. The layout was built by ``make`` from a
fresh clone: the stages up to the detailed route and the repair round at
commit 936520a (runs ``route-9`` and ``eco-8``), and the hold repair on
the routed database and the final stage at commit 67eead0 (``eco-8``). The
repair round makes the fill's busy repair on the routed database,
repairs setup, hold and slew on extracted parasitics, doubles the drivers
of clock nets over the typical clock slew target, moves one SRAM clock
buffer to another tap of the register tree and reroutes the nets that
changed; the hold repair then buffers the endpoints under 2 ps of hold
slack at FF. Run ``signoff-5`` at commit 67eead0 is the full sign-off of
that database, and it also wrote the views and read them back. The
figures are taken with the macros' setup and hold checks derated by 1.10
and with ``rst_n`` timed in the test modes (Port timing below).

The layout is signed off. In ``signoff-5`` the sign-off command ended
``SIGNOFF PASS`` with 28 checks passed. The layout meets setup (+11.5 ps
at SS) and hold (+2.5 ps at FF) in every mode, and no pin exceeds the
cell library's slew limit of 320 ps at any corner. The project's own
``make targets`` still fails on the following items in ``signoff-5``:

========================== ================ =============
Item                       Target           ``signoff-5``
========================== ================ =============
placed cells               45,000 to 55,000 78,532
die aspect ratio           3.80 to 4.20     3.78
insertion delay at SS (ps) at most 550      648.3
clock skew at SS (ps)      at most 100      139.0
clock skew at FF (ps)      at most 100      106.8
========================== ================ =============

The SRAM clock skew passes, at 47.6 ps at SS and 35.0 ps at FF against its
limit of 60 ps.

Outline and pins
----------------

The outline is a rectangle of 330.48 x 87.48 um (28,910.4 um2), fixed at RTL
freeze. The long edges face north and south. Every signal pin is a 0.024 x
0.096 um rectangle on the die edge. The pins of each stream are centred on
the middle of the long axis, over the central spine that holds the stream
logic.

====== ===== ================================================== ======================= =====
Edge   Layer Pins                                               Span (um)               Count
====== ===== ================================================== ======================= =====
north  M5    ``isp_tdata``, ``isp_tvalid``, ``isp_tready``,     x = 133.06 to 197.40    133
             ``isp_tlast``, ``isp_tuser``
south  M5    ``noc_tdata``, ``noc_tvalid``, ``noc_tready``,     x = 133.06 to 197.30    132
             ``noc_tlast``, ``noc_tuser``
west   M4    ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,    y = 3.26 to 85.22       37
             ``scan_in``, ``scan_out``, ``irq``
====== ===== ================================================== ======================= =====

North and south pins stand 0.48 to 0.53 um apart. On the west edge each
chain's ``scan_in`` and ``scan_out`` lie at the height of the band that the
chain covers, and ``scan_en`` (y = 39.70 um), ``test_mode`` (42.00),
``clk`` (44.26), ``rst_n`` (46.51) and ``irq`` (48.82) lie at mid height.
Spans and positions are taken from the abstract written in ``signoff-5``,
and a position is the lower-left corner of its pin.

Layers and keep-outs
--------------------

Signals route on M1 to M7. M8 and M9 carry the power grid only. The abstract
blocks M1 to M9, and the threshold-voltage implant layers, over the whole
outline except a strip 0.6 um wide at the east edge, in which the GDS has no
shape. The chip therefore routes nothing over the block. It reaches the
signal pins from outside the outline, on M4 at the west edge and on M5 at the
north and south edges. The abstract carries no antenna data, because the kit
has no antenna rules.

Supply pins and IR drop
-----------------------

``VDD`` and ``VSS`` are pins on M9 only: 15 ``VDD`` and 16 ``VSS`` stripes,
1.6 um wide, running north to south from y = 2.15 to 86.41 um. Stripes of one
net repeat every 21.6 um, ``VSS`` from x = 4.28 um and ``VDD`` from
x = 7.48 um (abstract of ``signoff-5``). The chip's grid must reach them
from above through V9, or with its own M9 straps laid over them, because
every other part of M9 over the block is blocked.

Because the drop inside the block adds to the drop of the chip's grid above
it, the specification's limit of 2% per rail is the block's own share. With
ideal supplies at the M9 pins, the static drop on the workload is 1.85%
(13.0 mV) on ``VSS`` and 1.82% (12.8 mV) on ``VDD``, worst at bank 7
(``signoff-5``). It rests on the sign-off figure of 77.6 mW, which counts the
SRAMs twice (see Power), and is an estimate. The chip's grid must hold its
own drop to the chip's budget less these 2%.

Clock
-----

``clk`` enters at the west edge and carries ``core_clk``: 1.111 ns in
operation and at-speed capture, 10 ns in scan shift. A trunk takes it to the
middle of the core, where the tree is balanced over the whole length. The
ISP and the NoC bridge are synchronous to it, so the block has no clock
domain crossing.

Every port budget counts from the mean clock arrival at the block's
registers, so the chip balances the block's ``clk`` pin against this mean
arrival:

====================================== ========== ========== ==========
Figure                                 SS         TT         FF
====================================== ========== ========== ==========
mean register arrival (ps)             559.1      425.4      350.8
arrival range, timing view (ps)        433.2 to              280.5 to
                                       618.7                 409.8
``clk`` pin capacitance (fF)           24.7                  25.2
====================================== ========== ========== ==========

The mean arrivals are from ``signoff-5``. The range and the pin capacitance
are those of the timing views written in ``signoff-5``, and the range is
their rising-edge clock tree path, without the 5% on-chip variation. The
clock skew over all flip-flops is 139.0 ps at SS and 106.8 ps at FF,
above the specification's budget of 100 ps, and the latest flip-flop at SS
is reached 648.3 ps after the clock edge, against a budget of 550 ps
(``signoff-5``, ``make targets``). The registers at the ports lie within
40.8 ps of the mean at SS and 32.2 ps at FF in the func and capture modes,
under sign-off's limit of 55.6 ps (``signoff-5``).

Port timing
-----------

The constraints are in ``constraints/``, one SDC per mode, each sourcing
``constraints/clock.tcl`` and ``constraints/ports.tcl``. Uncertainty is 35 ps
for setup and 10 ps for hold in every mode, with 5% on-chip variation. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.

======= ============= =========== ========= ============== ===============
Mode    ``test_mode`` ``scan_en`` Period    Input delay    Output delay
======= ============= =========== ========= ============== ===============
func    0             0           1.111 ns  0 to 445 ps    0 to 555 ps
capture 1             0           1.111 ns  0 to 445 ps    0 to 555 ps
shift   1             1           10.0 ns   0 to 4,000 ps  0 to 4,000 ps
======= ============= =========== ========= ============== ===============

The delays apply to every input and output, the scan ports included. The two
ready signals follow the same rule, so ``isp_tready`` is an output and
``noc_tready`` an input. Inside the block an input has 631 ps and an output
521 ps. ``noc_tready`` is the one unregistered input. It enables the output
register directly, so it uses its whole budget. In func ``rst_n`` has no
input delay. It is bounded by a maximum delay of 1,111 ps and has no hold
relation to ``clk``. In capture and shift the tester drives ``rst_n`` in step
with the scan clock, and it is timed for setup and hold with the mode's input
delays, at the synchronizer's first stage and at the three registers of the
first reset stage, which it reaches through the bypass. In ``signoff-5``
(``make constraint-checks-final``) its hold slack in capture and shift is
at least +32.7 ps at FF (synchronizer's first stage) and +78.1 to +136.5
ps at the first reset stage, and its setup slack in capture is at least
+147.7 ps at SS. ``test_mode`` is held
by case analysis in every mode, and ``scan_en`` in func and capture. The
shift mode times ``scan_en`` against an input delay of 4 ns. Neither is timed
in the timing views, which are of the functional mode. In ``vdsp.sdc`` the
port delays refer to the clock pin of one
register at the mean arrival
(``gen_lane[3].u_lane/store_byte[2]$_DFF_P_/CLK`` in
``signoff-5``), so that file serves timing of the block's own netlist.

The timing views are written for the functional mode. Their arcs count from
the clock edge at the ``clk`` pin, so they contain the clock tree. Setup,
hold and clock tree arcs are single values, taken with an ideal transition at
``clk`` and at the inputs. The clock-to-output tables are indexed by the load
on the block's pin, from 1.44 to 92.16 fF, and are measured with the timer at
each of these loads on the routed parasitics. The output pins therefore have
no capacitance of their own, and the wire from each output buffer to its pin
is inside the table. ``VDD`` and ``VSS`` are power and ground pins
(``pg_pin``) at the corner's voltage, and every signal pin is related to
them. At 5 fF and over both edges, the views written in ``signoff-5`` give:

=============================================== ================ ================
Arc                                             SS (ps)          FF (ps)
=============================================== ================ ================
setup, ISP inputs                               -339.6 to -216.3 -245.6 to -173.0
setup, ``noc_tready``                           -152.5 to -146.5 -140.6 to -139.1
hold, inputs                                    335.3 to 415.4   248.7 to 283.5
clock to output, all outputs                    623.6 to 816.0   391.4 to 477.9
=============================================== ================ ================

The ``scan_out`` outputs lie at the low end of the clock-to-output row, at
627.2 to 708.0 ps at SS and 391.4 to 456.2 ps at FF.

The views carry nominal delays, without the specification's 5% on-chip
variation. ``write_timing_model`` ignores ``set_timing_derate``, and a derate
inside the views would be applied a second time by the chip, whose cell-delay
derates reach the block's arcs as they reach any cell. The chip applies the
variation to the block as follows:

- Its cell-delay derates (0.95 early, 1.05 late) scale the clock-to-output
  and clock tree arcs. Every delay in these arcs is a cell or net delay that
  the block's own timing derates by the same factor, so the result is the
  block's derated arrival (``isp_tready`` at SS: 668.11 ps nominal and
  701.53 ps derated in the views check of ``signoff-5``, 1.05 times the
  nominal).
- Setup and hold arcs are timing checks, which cell-delay derates leave
  unchanged. The block's derated setup exceeds the arc by 5% of the input's
  path to its register plus 5% of the capture insertion, which is 28.8 to
  36.8 ps at SS and 17.9 to 21.9 ps at FF on the six inputs that the check
  compares (``signoff-5``). The chip must leave this margin at the block's
  inputs. Hold needs the same margin from the early path and the late
  insertion, which has not been measured.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It must stay low for
at least 4 cycles of ``clk``. It passes a two-flop synchronizer and reaches
every unit through one or two register stages. In test mode the
synchronizer is bypassed and ``rst_n`` acts directly, so the tester controls
the reset. The behaviour at the ports (Snowdrift-VDSP interface, section
Reset) is as follows:

- ``isp_tready`` falls one cycle before the input logic enters reset and is
  high again at most 8 cycles after ``rst_n`` rises. A beat offered in the
  first cycle in which it is high is accepted.
- ``noc_tvalid`` and ``irq`` are low from at most 4 cycles after ``rst_n``
  falls until the core produces a beat or an interrupt.
- The ISP is not reset with the block. After a reset the block drops
  configuration payload beats until the next header beat, and pixel beats
  until the next start of frame.

Scan
----

Every functional flip-flop is a scan flip-flop on one of 16 chains. The
chains are stitched by location after placement and hold 570 to 572
flip-flops each, 9,123 in all, with 2,527 buffers on links (``signoff-5``,
``make scan-shift`` on the final netlist). Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Links take the ``QN`` output of the scan
flip-flops and may pass inverters, so the polarity of each chain follows from
the netlist. In ``signoff-5`` chain 15 inverts and the other chains do not.

============= ============ ===============================================
Port          Level        Use
============= ============ ===============================================
``test_mode`` 1 in test    bypasses the reset synchronizer, static
``scan_en``   1 in shift   selects ``scan_in`` at every scan flip-flop and
                           opens every clock gate
``clk``                    100 MHz in shift, 900 MHz in capture
============= ============ ===============================================

``scan_out`` is not defined in operation. Each ``scan_out`` is driven by a
buffer of its own (``BUFx2_ASAP7_75t_L`` in the netlist written in
``signoff-5``).

Stream ports
------------

Both streams follow AXI4-Stream without ``TKEEP``, ``TSTRB`` or ``TID``. A
beat transfers on a rising edge of ``clk`` at which valid and ready are both
high. The beat kinds, configuration packets and the outcome of every request
are given in the Snowdrift-VDSP interface (sections Input stream and Output
stream).

=============== ===== ============================================================
Port            Width Protocol
=============== ===== ============================================================
``isp_tdata``   128   sixteen pixels or a configuration word
``isp_tuser``   2     beat kind: 0 pixel, 1 start of frame, 2 payload, 3 header
``isp_tlast``   1     last beat of an image line or of a packet
``isp_tvalid``  1     from the ISP
``isp_tready``  1     registered, low in reset; falls when the two-entry input
                      buffer is full
``noc_tdata``   128   result vector
``noc_tuser``   1     first beat of a result block
``noc_tlast``   1     last beat of a result block
``noc_tvalid``  1     registered, low in reset; the beat holds until taken
``noc_tready``  1     from the NoC bridge, unregistered inside the block
``irq``         1     level interrupt, registered
=============== ===== ============================================================

The output holds up to four beats in a FIFO behind its register. No beat is
dropped or repeated. A ``SEND`` that finds the FIFO full stalls the core
until there is room.

Power
-----

The sign-off run measures the workload of the testbench (a 3x3 convolution at
1.111 ns, 16 MACs a cycle) at TT in the functional mode, with the activity of
a simulation without cell delays, so glitch power is left out
(``signoff-5``):

======================================== ==========
Part                                     Power (mW)
======================================== ==========
clock network                            8.1
sequential cells                         5.5
combinational cells                      7.0
standard cells, subtotal                 20.6
SRAMs, stated powers (8 x 1.5 + 2.5)     14.5
estimate for the block                   35.1
======================================== ==========

The sign-off figure of 77.6 mW counts 56.9 mW for the macros, which is the
power tables of the SRAM models (42.5 mW) and the stated powers (14.5 mW)
together. The SRAM models are placeholders whose tables stand for no real
memory, so the estimate above takes the stated powers alone. It amounts to
about 50 mA at the 0.7 V of the typical corner.

Checking the views
------------------

``make check-views`` reads the views in ``build/views`` (or ``VIEWS_DIR``)
as the top would, with ``scripts/check_views.py``, and prints one line per
item and then ``VIEWS PASS`` or ``VIEWS FAIL``. It checks the outline, the
side, layer and centring of every pin, that the LEF, the netlist, the SPEF
and both timing views list the same ports in the same directions, that the
obstructions of the abstract cover every shape of the GDS on M1 to M9, that
the GDS labels each pin inside its LEF rectangle, and that the supply pins
are ``VDD`` and ``VSS`` on M9 only. For the timing views it checks the cell,
the clock pin, an arc at every timed port and that FF is faster than SS, and
it times six inputs and seven outputs with OpenSTA from the kit's Liberty at
one corner, ``vdsp.v``, ``vdsp.spef`` and ``vdsp.sdc``. Their setup and
clock-to-output arcs, and the clock insertion delay, must agree with the
timer's report within 1 ps. A clock-to-output table is read at the load of
the constraints plus the pin's own capacitance, which a timer adds to the
load of the net. ``make check-views-cases`` runs the check on damaged copies
(``tests/cases/views``), each of which must fail with its own message.

On the views of ``route-1`` the check failed on 15 of 65 items. Both timing
views declared ``VDD`` and ``VSS`` as plain input pins, which a chip netlist
leaves unconnected, and 13 of the 14 compared clock-to-output arcs missed the
timer by up to 14.9 ps in both directions. ``write_timing_model`` builds each
of these tables from the arrival at the constraints' 5 fF plus the output
buffer's delay curve, anchored at the capacitance of the wire inside the
block alone, and gives the pin that wire as capacitance (12.4 fF on
``isp_tready``). The table therefore holds the timer's arrival at the wire's
capacitance instead of at 5 fF, its wire delay does not grow with the load,
and a chip timer reads it at the load plus 12.4 fF.

The views are now written with measured tables and supply pins. Written from
the clock-tree database of the closure build at commit c2283ed, with
parasitics estimated from placement and the GDS of ``route-1`` in place of a
GDS of that database, they passed all 65 items. The views of the final
layout, written in ``signoff-5``, pass all 65 items as well, and each of the
11 damaged copies failed with its own message. The differences between the
views and the timer were as follows, on the closure build's database before
and after the change and on the final layout:

====================================== ================= ================= ==================
Compared arcs                          Before (ps)       After (ps)        ``signoff-5`` (ps)
====================================== ================= ================= ==================
clock to output, SS                    -21.41 to +10.67  -0.04 to -0.01    -0.04 to -0.01
clock to output, FF                    -9.79 to +4.80    -0.06 to +0.03    -0.04 to +0.01
setup and insertion, SS and FF         within 0.01       within 0.01       within 0.01
====================================== ================= ================= ==================

Not checked
-----------

- The clock tree misses the specification's skew and insertion budgets
  (``signoff-5``, ``make targets``), so a repaired tree may change the
  clock and port figures here.
- The timing views cover the functional mode at SS and FF. Capture and shift
  have no view, so the chip times them with ``constraints/capture.sdc`` and
  ``constraints/shift.sdc`` on the netlist. There is no TT view.
- Hold arcs of the views were not compared with the timer. The
  clock-to-output tables hold the late arrival, which the chip also reads
  for hold at the block's outputs.
- The GDS contains the nine SRAMs as empty cells, because the kit's SRAM
  macros have no layout. Chip DRC and LVS need their layouts from elsewhere.
- No chip-level DRC, LVS or timing has been run with these views.
- Sign-off's DRC deck ran on 62 of the die's 306 windows in ``signoff-5``.
  The kit has no LVS deck, so sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device.
- The ``area`` of the timing views (14,283.8 um2 in ``signoff-5``) is the
  area of the cells and macros, not the 28,910.4 um2 footprint.
- Power and IR drop rest on the SRAMs' placeholder models and stated powers,
  and the SRAMs' timing views are typical only, so both are estimates.

Release 1.1
-----------

Release 1.1 adds the interrupt cause ``FILL_STALL`` (``IRQ_STATUS`` bit 3)
on the final database of release 1.0, as an ECO that moves no cell. It is
deferred and has no signed-off views. Its ECO and views are built at commit
79949c0, where ``make eco1-views`` writes them into ``build/eco1/views``
with the same names. The ports, pins, outline, layers and supply pins are those of
release 1.0 and are checked unchanged by the ECO's sign-off. The new cause
raises ``irq`` when the tile fill holds the ISP stream for want of a free
tile buffer, so the program has fallen behind the frame (Snowdrift-VDSP
interface, section Fill stall).

Software written for release 1.0 needs one check. Release 1.0 ignores bits
above 2 of an ``IRQ_ENABLE`` write, and release 1.1 takes bit 3 as the
enable of ``FILL_STALL``. Software that writes ones there, such as an enable
of all ones, enables the new cause and must clear it through ``IRQ_CLEAR``
bit 3.

The ECO has run only on release 1.0's final database and does not carry
release 1.0.1's repairs, so the timing, scan chain lengths and power of
release 1.1 are not given here, and every figure above is release
1.0.1's.
