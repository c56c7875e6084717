First placement: lane regions without channels, program store off the grid
==========================================================================

The first full run of ``make place`` (second netlist, 70,183 cells at that
time) built the outline from the synthesized area, 332.64 x 83.16 um at 46%
and 4.00:1, placed the macros, the sixteen lane regions and the grid, and
stopped in detailed placement:

.. code-block:: text

   Total Placement Failures:        646
   [INFO DPL-0034] Detailed placement failed on the following 646 instances:
   [INFO DPL-0035]  place12980
   [INFO DPL-0035]  gen_lane\[6\].u_lane/u_vrf/place8562

The floorplan check, run on the floorplan of the same run, also found the
program store off the grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_prog_store/u_ram/VDD at location (167.496um, 75.880um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Diagnosis
---------

Both placers keep every cell that is not in a region's group out of the
region. The lane regions covered the whole area south of the bank row edge
to edge, so the buffers that timing-driven global placement put on shared
nets (292 of the 646, ``placeNNNN`` at the top level) had nowhere legal
within the detailed placer's reach, and the buffers that it put inside a
lane's hierarchy (354) had joined no group.

The program store's grid had its M6 straps joined to the turned M4 rails by
via stacks, but no connection from those straps to the M7 straps of the core
grid, so the store hung on nothing.

Fix
---

Each lane region now leaves a channel of 1.08 um on both sides, and a hook
before detailed placement (``flow/lane_members.tcl``) puts every cell of a
lane's hierarchy, repair buffers included, into its lane's group. The store's
macro grid connects M6 to M7 with the same cut pitch as the core grid. With
that change ``check_power_grid`` passes on VDD and VSS, and the store has 654
via stacks from its rails to M6 and 42 connections to M7.

===================================== ============= ===============
Figure                                First run     After the fix
===================================== ============= ===============
cells that failed detailed placement  646           see the run table
store supply (check_power_grid)       open          connected
===================================== ============= ===============
