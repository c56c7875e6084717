Second placement: region edges off the site grid, repair buffers unpowered
==========================================================================

With channels between the lane regions, detailed placement legalized every
cell (``Total Placement Failures: 0``, largest move 107 um), but the check
after its improvement passes stopped the step:

.. code-block:: text

   [INFO DPL-0313] Found 0 cells in wrong regions.
   [WARNING DPL-0008] Region placement check failed (192).
    gen_lane\[0\].u_lane/_088_
   [ERROR DPL-0033] detailed placement checks failed.

The floorplan check on the database that the step left
(``3_5_place_dp-failed.odb``) agreed, and found one more fault:

.. code-block:: text

   FAIL supplies               9166 supply pins open: {gen_bank\[7\].u_spad_bank/place11637/VDD} ...
   FAIL lane_regions           16 regions, 37966 lane cells, 192 outside their column
   PASS scan_chains            9107 scan flops, chains of 571 569 569 ... 570, 0 unchained, 0 without scan_en

Diagnosis
---------

The region edges lay where the column pitch put them, between sites, so a
cell on the site next to an edge stood partly outside its region. The
legalizer's own count ignores that, and the final check does not. The 4,583
buffers and resized cells that placement and repair added after the power
grid had never been joined to VDD and VSS.

Fix
---

The regions' side edges are rounded inward to whole sites and their top to
whole rows, and a hook after detailed placement (``flow/supply_connect.tcl``)
runs ``global_connect``.

Timing of this placement
------------------------

The placement itself was complete, so it was timed as it stood, at SS in
the functional mode (``scripts/report_timing.tcl``, as ``make timing-place``
runs it, on this database: scan flops,
clock gates, 5% derates, 10% on the macros, 35 ps uncertainty, ideal
clocks, placement parasitics).

.. code-block:: text

   wns max -30.54
   tns max -885.72
   worst slack min -9.01

========= ===== ========== =====================================================
Endpoints Worst Units      Stage
          (ps)
========= ===== ========== =====================================================
7         -30.5 lane       ``send_byte`` to ``operand_b``, ALU and bypass
5         -24.4 lsu        ``ag_areg`` to ``u_gather_arbiter/read_enable``
5         -24.0 lane       ``operand_b`` to ``send_byte``
5         -24.0 lsu        ``ag_areg`` to ``u_gather_arbiter/write_valid``
8         -23.8 lane       ``send_byte`` to ``store_byte``
17        -22.0 lsu        ``ag_areg`` to ``u_gather_arbiter/row``
1         -17.4 lsu, issue ``ag_areg`` to ``u_issue/stall``
========= ===== ========== =====================================================

Of the 95 failing endpoints, 59 lie in the lanes and 36 in the load-store
unit. The worst lane path leaves lane 2's ``send_byte`` register, runs
through 15 ALU cells of lanes 2 and 3 (a 16-bit operation across the pair)
and then the register file's bypass mux (``u_vrf``, four cells) into lane
2's ``operand_b``, so the ALU and the bypass to the next bundle share one
cycle. The hold figure is before the
clock tree and not judged here.

A global route of the same placement (``scripts/global_route_place.tcl``, M2 to M7,
the kit's layer adjustments) ended with no overflow:

.. code-block:: text

   Total          3743373       1089888           29.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 773353 um
