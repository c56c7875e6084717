Release 1.1's ECO script on the routed database ahead of the repair round
=========================================================================

A trial of ``eco/eco1.tcl`` on a copy of ``route-5``'s filled routed
database (``5_3_fillcell.odb``), with its extracted parasitics and the
patched synthesis, on 8 threads. Release 1.0's final database did not exist
yet, because ``route-5`` was stopped at the repair round, so the timing of
this input still carries the misses that the round repairs. The figures are
not release 1.1's.

Before routing
--------------

The steps before the detailed route took about 5 minutes. The change adds
the four registers of the patched synthesis as ``SDFHx1`` scan flip-flops,
each on the clock leaf of the ``csr`` or ``roi_fill`` register beside it and
stitched into that register's chain just ahead of it, and 30 gates, and
rewires the ``irq`` register's data input and the one load of the fill's
busy flag. Every start cell was locked, every unchanged start cell and net
was marked untouchable, and hold was repaired only in front of endpoints on
new nets (10 ``BUFx2`` at ``irq_status[3]``, -121 ps to met at FF)::

   eco1 slack repaired slow: setup -32.6 ps, hold 9.7 ps
   eco1 slack repaired fast: setup 317.6 ps, hold -5.5 ps
   eco1: 44 new cells legalized, the farthest moved 1.46 um
   eco1 nets changed: 79, 35 of them had wires

The setup miss and the FF hold miss are the input's own and lie on paths
that the change does not touch. On the placed copy, the sign-off command's
equivalence (6 of 6 items, 9,127 registers), structure and frozen checks
passed (44 cells added, 0 moved, 0 removed), and so did the scan shift
simulation of all 16 chains. The same equivalence check on the unchanged
database failed on the four new registers, as a control.

Detailed route
--------------

The router's first pass routes only the nets without wires, but it opens
every window of the die and loads its wires: about 51 s of loading against
about 1 s of routing a window on 8 threads. Its pin access took 4 minutes.

======= ============= =====================================================
Attempt Time          Outcome
======= ============= =====================================================
1       03:00 - 03:09 stopped with DRT-1231 at the scan-enable pin of
                      ``gen_lane[15].u_lane/u_mac_lane/accumulator[5]``,
                      a flip-flop that the change does not touch
2       03:09 - 03:27 the scan-enable net ripped up too; stopped with
                      DRT-1231 at ``gen_lane[6].u_lane/u_vrf`` entry 12
3       03:27 - 03:57 both nets ripped up; 1,510 violations at 60% of the
                      first pass, stopped with the session
======= ============= =====================================================

The violations first appear between 20% and 30% of the pass, in the same
place in attempts 2 and 3. Their cause and the cause of the lost access
points were not found. The first pass alone would take about 25 minutes,
so the route misses the aim of 30 minutes once its repair passes are
added. Not run: the routed result, extraction, fill, the GDS, timing after
the change and every sign-off check of the routed output.
