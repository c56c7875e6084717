Third placement: the flow through placement, and the paths the RTL must fix
===========================================================================

``make ci-flow`` resynthesized the RTL, built the floorplan with the turned
program store, swapped and stitched the scan flip-flops, placed the design
with the lane regions and ran the project's floorplan check, its two fault
cases and the early sign-off run. It took 19 minutes on 8 threads.

.. image:: place-3.png

.. code-block:: text

   PASS lane_regions           16 regions, 37944 lane cells, 0 outside their column
   PASS scan_chains            9107 scan flops, chains of 571 569 569 ... 570, 0 unchained, 0 without scan_en
   PASS slvt_share             0 of 69380 cells SLVT, 0.0% (at most 25%)
   floorplan check: all passed
   tests/cases/floorplan/signals_on_m9.tcl: failed as expected
   tests/cases/floorplan/store_mirrored.tcl: failed as expected
   SIGNOFF PARTIAL vdsp (not signed off): 5 passed; not run: ...

All fourteen items of the floorplan check passed. The early sign-off run
passed lock, placement (taps), exceptions, constrained and sdc in all three
modes.

Timing
------

``make timing-place`` times the placed design at SS in the functional mode,
with scan flip-flops, clock gates, 5% derates, 10% on the macros and 35 ps of
setup uncertainty, ideal clocks and placement parasitics. The capture mode
gives the same figures.

.. code-block:: text

   wns max -26.80
   tns max -367.91
   worst slack min -8.94

========= ===== ==============================================================
Endpoints Worst Stage
          (ps)
========= ===== ==============================================================
16        -26.8 lane ``send_byte`` to ``operand_b``
6         -25.9 lane ``send_byte`` to ``index_byte``
6         -23.7 lane ``send_byte`` to ``u_mac_lane/source_q``
7         -18.0 lane ``send_byte`` to ``store_byte``
2         -15.7 lane ``operand_b`` to ``operand_b``
2         -11.3 lane ``send_byte`` to ``send_byte``
11        -2.4  lane ``send_byte`` to ``u_vrf`` entries (one each)
1         -1.3  lsu ``ag_areg`` to ``u_gather_arbiter/row``
========= ===== ==============================================================

Of 50 failing endpoints, 49 lie in the lanes and all of them start at
``send_byte``, the lane's ALU operand register, or at ``operand_b``. The
worst path runs from lane 14's ``send_byte`` through 19 cells of the ALU of
lanes 14 and 15 (a 16-bit operation across the pair, 750 ps after the
register's buffered output), then the register file's bypass mux in ``u_vrf``
(four cells, 160 ps) into ``operand_b``. ALU and bypass share one cycle, and
the lane-pair carry doubles the ALU depth. The 36 failing load-store endpoints
of the second placement (``ag_areg`` into the gather arbiter) fell to one
in this run, so those paths sit at the edge and move with placement.

A global route of the placement (``make congestion-place``) had no
overflow:

.. code-block:: text

   Total          3743215       1116736           29.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 793090 um

Not checked: setup and hold at FF (the flow repairs at both corners, but
only SS was reported), the shift mode, and hold before the clock tree.
