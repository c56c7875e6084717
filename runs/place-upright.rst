Placement with the program store upright
========================================

The trial route showed that no pin of the turned program store can be
reached, so the floorplan was rebuilt with the store upright at the west end,
mirrored so that its pins face east (``MY``), flush with the west and north
core edges. The core is 84.24 um tall (312 rows) and as long as 46%
utilization of the measured area allows. ``make ci-flow`` then synthesized,
floorplanned, swapped and stitched scan, placed, and ran the floorplan check,
its two fault cases and the early sign-off run.

.. image:: place-upright.png

.. code-block:: text

   PASS utilization            46.1% at the floorplan (target 46%), 48.3% placed
   PASS aspect                 core 328.32 x 84.24 um, 3.90:1 (target 4:1)
   PASS store_orientation      MY, west at 1.080 (core 1.080), top at 86.400 (core 86.400), pins on the east edge yes, 0 pins off M4 tracks
   PASS scan_chains            9107 scan flops, chains of 571 569 569 ... 570, 0 unchained, 0 without scan_en
   FAIL routing_layers         MAX_ROUTING_LAYER M9, no signal above M7, supply pins on M9    (fault case, expected)
   FAIL store_orientation      R0, ... pins on the east edge no                               (fault case, expected)
   SIGNOFF PARTIAL vdsp (not signed off): 5 passed

The first attempt at this outline stopped in global placement with
``[ERROR GPL-0307] RePlAce divergence detected``; the flow settings were
corrected before this run (see the flow configuration's placement stage).

Timing of the placed design at SS in the functional mode (scan flip-flops,
clock gates, 5% derates, 10% on the macros, 35 ps of setup uncertainty,
ideal clocks, placement parasitics):

.. code-block:: text

   wns max -21.01
   tns max -37.94
   worst slack min -2.12

    endpoints  worst ps  path
            1     -21.0  gen_lane[*].u_lane/send_byte -> gen_lane[*].u_lane/u_mac_lane/source_q
            2     -10.0  gen_lane[*].u_lane/send_byte -> gen_lane[*].u_lane/operand_b
            1      -4.3  gen_lane[*].u_lane/operand_b -> gen_lane[*].u_lane/index_byte
            1      -1.3  gen_lane[*].u_lane/send_byte -> gen_lane[*].u_lane/index_byte

A global route of the placement had no overflow (29.31% usage, 788,372 um
of wire).

========================= =============== ================
Figure                    ``place-3``     ``place-upright``
                          (turned store)  (upright store)
========================= =============== ================
core (um)                 332.64 x 83.16  328.32 x 84.24
aspect                    4.00:1          3.90:1
utilization at floorplan  46.0%           46.1%
placed cells              69,380          69,094
setup WNS (ps)            -26.8           -21.0
setup TNS (ps)            -367.9          -37.9
failing endpoints         50              5
global-route overflow     0               0
========================= =============== ================

The remaining failing paths are the 16-bit ALU of a lane pair followed by
the register-file bypass, as in ``place-3``. Not checked here: the FF
corner, the shift mode and hold before the clock tree.
