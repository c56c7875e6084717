Release 1.1: the fill-stall ECO on release 1.0's final database
===============================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in the clone of
``route-6``, pulled to commit c6c3403. Release 1.0's final database was
built there by ``make final`` from commit 7b2b47c (``route-6`` and its
repair round, which repeated ``eco-6`` line for line: +3.3 ps setup at SS,
+0.9 ps hold at FF, 0 router violations). ``make eco1`` ran the ECO script
on it on 14 threads; two earlier ``make eco1`` runs that session stopped on
faults that commits b9c3420 and c6c3403 fixed (below).

What the ECO did
----------------

From the script's log (``6_final.log``), shortened:

.. code-block:: text

   eco1: input has 185188 instances and 79065 signal nets
   eco1: 102643 fillers taken out
   eco1 slack edited slow: setup 3.3 ps, hold -113.5 ps
   eco1: 69 nets changed before repair
   eco1: hold endpoints on new nets: {u_csr/irq_status[3]$_SDFF_PP0_/D}
   eco1: 10 hold buffers in 11 rounds
   eco1 slack repaired slow: setup 3.3 ps, hold 10.7 ps
   eco1 slack repaired fast: setup 332.1 ps, hold 0.9 ps
   eco1: 44 new cells legalized, the farthest moved 1.46 um
   eco1 nets changed: 79, 35 of them had wires
   eco1_route: 79024 nets held, 1845506 shapes made special wires, and 6 nets without wires held
   eco1_route: 2 violations left by detailed_route
   eco1 route: 2 violations left in attempt 1; the held nets at them, u_stream_in/u_roi_fill/_0097_,
        gen_bank\[2\].u_spad_bank/net11293, are ripped up and routed again
   eco1_route: 0 violations left by detailed_route
   eco1 route: wires of 81 nets encoded and read back as routed, 0 block vias made
   eco1 route: 79022 held nets have the wires that they had before the route
   eco1 route: attempt 2, 280 s in all, 81 nets routed, pin access 00:00:31 in the last attempt
   eco1 cells moved: 0 of 82545 start cells other than fillers, 0 removed
   eco1 nets rerouted: 81 of 79109 nets differ from the input's
   eco1 cells added: 44, of which 4 registers
   eco1: took 9 min

- Added: the four registers of the patched synthesis as scan flip-flops
  (``irq_status[3]``, ``irq_enable[3]``, ``clear_after_lookup``,
  ``clear_after_place``), 30 gates and 10 ``BUFx2`` hold buffers in front of
  ``irq_status[3]``. No start cell moved or was removed; 55 fillers went and
  26 came back with another master where the new cells stand.
- Changed nets: 79, among them the three clock nets that gained a sink
  (``clock_balance_net12820``, ``12821``, ``12825``) and the scan links
  into the new flip-flops. Rerouted: those 79 and the two held nets at the
  first attempt's violations, 81 in all.
- The route took 4 min 40 s on 14 threads in two attempts of five router
  passes each. In the second the passes left 291, 47, 20, 1, 1 and 0
  violations, with pass 0 over the die in 24 s. The aim was under 30
  minutes on 8 threads; the 8-thread time was not measured.

Timing before and after
-----------------------

Each mode timed on the extracted database in a session of its own, with
both corners:

=========== ============== ============== ============= =============
Mode        setup SS       setup FF       hold SS       hold FF
=========== ============== ============== ============= =============
flow        +3.3 / +3.3    +332.1/+332.1  +10.7 / +10.6 +0.9 / +1.0
func        +3.3 / +3.3    +332.1/+332.1  +10.7 / +10.6 +0.9 / +1.0
capture     +3.3 / +3.3    +332.1/+332.1  +10.7 / +10.6 +0.9 / +1.0
shift       +816.2/+816.2  +945.3/+945.3  +10.7 / +10.6 +0.9 / +1.0
=========== ============== ============== ============= =============

Figures in ps, before / after. No setup, hold or slew violation before or
after. The worst paths are release 1.0's own, which the change does not
touch.

Faults met on the way
---------------------

- The first ``make eco1`` stopped after three attempts with one short on
  M2 between ``u_stream_in/u_roi_fill/eco1_stall_cleared`` and the held net
  ``gen_bank\[2\].u_spad_bank/net11293``: the route session read the
  violation report's line as a Tcl list, which dropped the backslashes of
  that name, so the held net was never ripped up (fixed in b9c3420).
- The second routed clean and then failed the placement check after the
  fill (DPL-0008, region placement) on two start buffers, ``hold14134``
  and ``u_lsu/place11225``. The release's lane wrapper of the legalizer,
  which the ECO had used, made them members of a lane region that they lie
  outside. The ECO uses the tool's own legalizer since c6c3403.

Sign-off
--------

``signoff run signoff/vdsp_eco1.toml`` (``make eco1-signoff-full``, inside
``make signoff``) on the ECO's database: the lines read before this record
was committed, at 634 s of the run, were 27 checks passed and two failed,
with lock, rebuilt and antenna not applicable. The run had not ended, so
its verdict and its last checks (among them routing, faults and goals) are
not in this record. It is not signed off.

- ``lvs`` failed, 6 of 7 items: 5 shorts. Three held nets touch the inside
  of new flip-flops (``clknet_4_3__leaf_u_stream_in/u_roi_fill/place_clock``
  at ``clear_after_lookup``, ``fill_data[32]`` at ``irq_status[3]``,
  ``gen_bank[3].u_spad_bank/request_data[34]`` at ``irq_enable[3]``), and
  two rerouted nets touch held nets (``net12084`` with ``net16329``,
  ``net12086`` with ``u_stream_in/u_roi_fill/_1422_``).
- ``drc`` failed, 3 of 6 items: M2.S.6 (3 markers) and M3.S.6 (10),
  corner-to-corner spacing, and M4.S.2 (4), all between x = 99 and 127 um
  and y = 66 and 78 um, where the new cells and their wires lie.
- Passed: equiv (6 of 6, the ECO's netlist against the patched synthesis),
  frozen (5 of 5), placement, structure, gatesim (24 of 24), slack (54 of
  54), clocks, electrical, parasitics, corners, power, IR drop, the bench,
  coverage and mutants of the patched copy, and the rest listed above.

Causes, found after the run from the logs and the wire data:

- The route session turns each held net's wire into special wires with the
  wire path iterator, and that iterator gives the segments and vias of a
  wire but not its patches (the ``RECT`` of a DEF path): on the flow's
  ``gcd``, net ``_001_`` gave 6 shapes and left out its M2 patch. The held
  nets' patches were therefore invisible to the router, which placed new
  wires beside and over them. The fix is to make each patch a special wire
  too.
- A new cell may stand where a held net's wire already runs over its
  site, since the cells were placed on free sites and the wires above
  fillers were kept. The router does not judge two fixed shapes against
  each other, so it did not report these. The fix is to rip up each held
  net whose shapes lie over a new cell on that cell's layers, before the
  route.

Both fixes were made after this run (commits 065e045 and f943ddf); on
release 1.0's database the scan for held wires over new cells named 10
nets, among them the five held nets of the LVS shorts.

The run with both fixes
-----------------------

``make eco1 THREADS=14`` at commit f943ddf on the same release 1.0
database, then ``signoff run signoff/vdsp_eco1.toml --only lvs,drc`` on
the ECO's final database. The figures below were read from the ECO's log
and the sign-off report in that session; the database is gone with the
machine.

============================== ========================= =========================
Item                           c6c3403 (above)           f943ddf
============================== ========================= =========================
cells added, moved             44, 0                     44, 0
nets rerouted                  81                        93
route attempts, time           2, 4 min 40 s             3, 730 s
router violations left         0                         0
setup at SS, hold at FF (func) +3.3 ps, +0.9 ps          +3.1 ps, +0.9 ps
``lvs``                        FAIL, 5 shorts            PASS, 7 of 7
``drc``                        FAIL, 17 markers          FAIL, 20 markers
============================== ========================= =========================

The 20 DRC markers are corner-to-corner spacing alone, M2.S.6 (4) and
M3.S.6 (16), near the new cells (x = 100 to 105 um, y = 68 to 77 um) and
one at (75.84, 29.77) um. The likely cause is that the router does not
apply that rule against the special wires of the held nets, but it was
not investigated, and no rip-up of the neighbouring held nets was tried.
The full sign-off of ``vdsp_eco1`` was not run on this database, nor the
scan shift and the four-state check of its netlist, and the route's time
on 8 threads was not measured. The ECO was then deferred.
