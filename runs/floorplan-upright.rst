Upright program store at the west end
=====================================

The trial route showed that the router reaches no pin of the turned program
store, so the store now stands upright (MY) at the west end of the core, flush
with the west and north core edges, with its pins facing east. The core is
as tall as the smallest multiple of 2.16 um that holds the 84.0 um store,
84.24 um or 312 rows, and as wide as 46% utilization of the synthesized
cells and macros needs. The 0.24 um left under the store holds no row. The
core's bottom lies 2.16 um above the die edge, so that its top is a multiple
of 2.16 um, where rows and M4 tracks meet, and every pin of the store and of
the banks flush with it lies on an M4 track.

The spine of central units stays in the middle of the core length. The banks
stand four on each side of it along the north edge. The west banks share
their length with the store, whose pin channel is the first of five equal
gaps, so every gap is at least 14 um. Lanes 0 to 7 lie between the store and
the spine, lanes 8 to 15 east of the spine. ISP and NoC pins are centred over
the spine. The west-edge pins stay on M4 tracks of the die's west edge, beside
the store, whose M1 to M4 are blocked, so their wires rise to M5 in the
1.08 um margin and cross the store above M4.

Outline
-------

================================ ========================
Figure                           Value
================================ ========================
die                              330.48 x 87.48 um
die area                         28,910 um2
core                             328.32 x 84.24 um
core area                        27,658 um2
aspect of the core               3.90:1
synthesized area (cells, macros) 12,736.9 um2
utilization at the floorplan     46.1%
utilization placed               48.3%
spine                            x = 132.84 to 197.64 um
================================ ========================

The requirement's outline is a rectangle of about 4:1. With the store upright
the core height is fixed at 84.24 um, so 46% sets the aspect at 3.90:1. The
floorplan check holds the aspect within 0.15 of 4:1.

Spine width
-----------

With the 84 um spine of the turned floorplan kept in the middle of the core,
the west lane columns, which share their length with the store, were 70%
full against 57% in the east, and global placement diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                   541.632 um^2
   [INFO GPL-0019] Utilization:                    70.399 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

The spine is now 64.8 um wide, which gives it about the room that the central
units had beside the turned store, and the west columns 61 to 64% and the east
ones 52 to 54%. Global placement still diverged after its routability pass, at
the default step coefficient of 1.05. Two trials on the same floorplan
decided the setting:

====================================== ============================ ==========
Trial                                  Global placement             WNS, TNS
                                                                    (ps)
====================================== ============================ ==========
``MAX_PLACE_STEP_COEF`` 1.02           converged                    -21.0,
                                                                    -37.9
routability-driven placement off       reverted to an iteration at  -30.3,
                                       25% overflow                 -196.1
====================================== ============================ ==========

The flow now sets ``MAX_PLACE_STEP_COEF`` to 1.02.

Placement
---------

``make ci-flow`` on the placement of the first trial (run with 5 threads):

.. code-block:: text

   PASS utilization            46.1% at the floorplan (target 46%), 48.3% placed
   PASS aspect                 core 328.32 x 84.24 um, 3.90:1 (target 4:1)
   PASS store_orientation      MY, west at 1.080 (core 1.080), top at 86.400 (core 86.400), pins on the east edge yes, 0 pins off M4 tracks
   PASS bank_orientation       4 west of the spine MY, 4 east R0, all flush north
   PASS macro_gaps             every gap 0 or at least 14 um
   PASS lane_regions           16 regions, 37885 lane cells, 0 outside their column
   floorplan check: all passed
   tests/cases/floorplan/signals_on_m9.tcl: failed as expected
   tests/cases/floorplan/store_mirrored.tcl: failed as expected
   SIGNOFF PARTIAL vdsp (not signed off): 5 passed; not run: ...

The placed design has 69,094 cells and 9,608 um2 of standard cells without
taps. ``make timing-place`` gives, at SS in the functional mode with ideal
clocks:

.. code-block:: text

   wns max -21.01
   tns max -37.94
   worst slack min -2.12

All five failing endpoints lie in the lanes and start at ``send_byte`` or
``operand_b``, the ALU and bypass paths of the third placement. A global
route of the placement (``make congestion-place``) had no overflow:

.. code-block:: text

   Total          3800037       1113646           29.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 788372 um

Not checked here: whether the west-edge pins are reached over the store,
which only the detailed route shows.
