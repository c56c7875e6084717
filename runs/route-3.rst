Release build: global route with a setup margin and the hold leftovers
=======================================================================

A clean build from synthesis in a separate checkout on a build folder of its
own, on 14 threads, with ``make final`` and then the rest of ``make
signoff``. Its stages up to the clock tree are those of ``route-2`` (the
same inputs), and they gave the same figures: 3,324 hold buffers in the
clock tree stage, and at global route the same congestion to the cell.

Global route, first and second attempt
--------------------------------------

The global route hook now buffers the hold endpoints that the flow's repair
leaves (``flow/hold_leftovers.tcl``), and the setup repair there works to a
margin of 30 ps. With that margin the repair took the 1,366 endpoints under
30 ps from -157.3 ps to +30.1 ps with 82 buffers, 729 cells resized (587 of
them threshold swaps), 18 pin swaps and 7 clones. Hold repair then found
1,488 endpoints, took the worst from -164.0 ps to -56.2 ps with 5 buffers
and gave up on the gather arbiter's scan links (``RSZ-0064``) as in
``route-2``. The two repairs took 30 minutes together. The flow's report at
the end of the stage gave +7.0 ps of setup slack, against -34.9 ps in
``route-2``.

Both attempts stopped in the hook, at the first timing query of the loop:

.. code-block:: text

   source .../flow/global_route_finish.tcl
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The first attempt queried after ``global_route -start_incremental``, the
second before it. A session of the project's own that loaded the clock tree
database, routed it globally and ran the loop in the same two orders
passed both (two rounds of 100 buffers each, legalized and routed
incrementally). Sessions on the stage's database that repeated the steps
which the flow runs between its last estimate and the hook (redefining the
clock twice as the flow does to write its reference constraints, writing
the guides, ``global_connect``) and then queried timing did not stop
either, so the cause is not found. The hook then estimated the parasitics
again before the loop and let the stage go on if the loop stopped.
Each attempt cost 52 to 56 minutes.

Hold leftovers after the stage (``make grt-hold``)
--------------------------------------------------

A third attempt at the same step in the hook also stopped with EST-0104,
after the parasitics had been estimated again, and the hook let the stage
finish without it. The step therefore moved out of the stage: ``make
grt-hold`` (``flow/grt_hold.tcl``, commit f309423) reads the stage's
database in a session of its own, runs the legalizer once (in a session
without it, ``insert_buffer`` stopped the tool with a floating-point
exception in ``dpl::Opendp::pointOffMacro``, the fault met in ``cts-3``),
buffers the leftovers, legalizes and routes the new nets incrementally and
writes the database and the global route parasitics again. The hook's
attempt added nothing to the database, so the stage's database of the
third attempt equals what the hook of f309423 gives, and ``make grt-hold``
ran on it:

.. code-block:: text

   grt-hold before: worst max slack at slow 7.0 ps
   grt-hold before: worst min slack at fast -56.3 ps
   grt-hold before: setup violations 0, hold violations 2
   grt-hold after: worst max slack at slow 7.0 ps
   grt-hold after: worst min slack at fast 5.6 ps
   grt-hold after: setup violations 0, hold violations 0
   grt-hold: 13 buffers

It took 4 minutes, and the legalizer moved no cell in its first call.

Timing at global route, one corner a session
--------------------------------------------

Sessions of the project's own with one corner's libraries, the written
global route parasitics of that corner and sign-off's functional
constraints, on the database after ``make grt-hold``:

=================== ============ =========== ==================================================
Check               Worst (ps)   Endpoints   Worst endpoint
                                 under zero
=================== ============ =========== ==================================================
setup at SS         +15.4        0           ``u_lsu/u_gather_arbiter/row[55]``, D
hold at FF          +1.9         0           ``u_stream_in/gen_skid[1].stored[23]``, D
=================== ============ =========== ==================================================

The flow's constraints (``flow.sdc``) gave the same setup figure and paths
at SS as sign-off's functional constraints. Against ``route-2`` (-24.8 ps
setup and -57.2 ps hold in the same kind of session), setup at global route
is met with 15 ps to spare and hold with 2 ps.

``make targets`` on the same database and parasitics:

.. code-block:: text

   FAIL aspect_ratio 3.78 (3.80 to 4.20)
   PASS slvt_share 1.1% (at most 25%)
   FAIL placed_cells 78512 (45000 to 55000, none unplaced)
   FAIL insertion_delay_slow 709.1 ps (at most 550.0 ps)
   FAIL clock_skew_slow 196.0 ps (at most 100.0 ps)
   PASS sram_clock_skew_slow 54.2 ps (at most 60.0 ps)
   PASS insertion_delay_fast 477.6 ps (at most 550.0 ps)
   FAIL clock_skew_fast 160.2 ps (at most 100.0 ps)
   PASS sram_clock_skew_fast 40.8 ps (at most 60.0 ps)
   TARGETS FAIL

The clock tree figures equal those of ``route-2``: the setup margin and the
hold buffers changed no clock net.

Detailed route
--------------

A first attempt started from this database at 22:40 on 14 threads, beside
a CI run on the remaining cores. Its first pass ended with 39,320
violations after about 70 minutes, and it was stopped in its second pass
at the session's landing time, to give the cores to the CI run of the
landing commit.

The second attempt ran ``make routed`` on the same database (the content
stamps left every earlier stage as it was) on 13 threads, with a CI run
at the lowest priority on the remaining two cores for its first two
passes. Violations after each pass, against ``route-2``:

============ ======= ====== ====== ===== ==== ==== ==== ==== ====
Pass         0       1      2      3     4    5    6    7    8
============ ======= ====== ====== ===== ==== ==== ==== ==== ====
route-2      39,201  8,149  6,983  321   48   27   13   13   0
route-3      39,320  8,396  7,101  406   76   17   10   6     6
============ ======= ====== ====== ===== ==== ==== ==== ==== ====

The first pass gave the same count as the first attempt on 14 threads.
The passes took 65, 87, 73 and 48 minutes, then 12 minutes or less each,
so the first nine passes took 5 hours 10 minutes, against 2 hours 24
minutes for the whole step in ``route-2`` on 14 threads. The six
violations left after the ninth pass are five metal spacings on M3 and
one short on M2. The router then started its passes over the stubborn
tiles, which were still running when this record was written; the wire
length was 768,238 um with 1,012,765 vias.

The step ended with no violation after its first stubborn-tile pass: 5
hours 37 minutes in all, with a peak of 34.8 GB. The routed wire length is
768,246 um with 1,012,793 vias.

Repair round on the routed database
-----------------------------------

``make final THREADS=14 ECO_REROUTE=0``, so the round ended after its
threshold swaps: with the route stage at 5 hours 37 minutes, a second
detailed route of the die would not have ended within the session. The
round read the routed database with its extracted parasitics, both
corners in one session:

============================== ============ =============
Figure                         routed       after swaps
============================== ============ =============
setup at SS (ps)               -32.6        +0.8
setup endpoints under zero     5            0
hold at FF (ps)                -5.5         -5.5
hold endpoints under zero      12           12
pins over the slew limit       86           86
clock slew at TT, worst (ps)   94.9         94.9
============================== ============ =============

Two threshold swaps cleared setup (27 seconds). The worst setup path
before them ran from the stall register of ``issue`` to the gather
arbiter's ``row[40]``; the worst hold path runs from ``noc_tready`` to
``u_stream_out/read_pointer[1]``. The typical corner's session
(``flow/clock_slew.tcl``) found one clock net over 55 ps, the leaf net of
the five stall copies in lanes 9 to 13 (79.3 ps at global route), whose
buffer the round would have moved and strengthened had it rerouted. The
hold, slew and clock slew misses that the swaps leave need new cells and
a second detailed route.

The swapped database was not what the round took it for: the two swaps,
made by ``repair_timing``, left the seven nets of the two swapped cells
without wires, and the final stage and sign-off read it so (``signoff-2``:
seven open nets). A plain ``swapMaster`` of the same cell, with or without
the incremental global route started, keeps the wires, so the loss comes
with the repair command. The round now stops in that case unless it may
reroute (commit 2bb61dd).

A second round with rerouting, on a copy of the routed database and 8
threads, moved the stall copies' clock buffer to the middle of its loads
as ``BUFx8``, repaired 86 slew pins and 12 hold endpoints (estimated at FF
+5.1 ps, setup at SS +0.8 ps, no slew violation), and ripped up 922 of
1,221 changed nets. Its detailed route reached 10% of the first pass in
about 25 minutes beside the sign-off run, and was then killed by the
kernel's out-of-memory handler, at 30 GB.

Its extraction, in the same session, had also rewritten every wire of the
routed database (the 258 wire entries of net ``_00_`` became 50), so the
written database broke the router's rules and the DRC deck
(``signoff-2``). The round now extracts in a session of its own on a
written database (``flow/extract.tcl``).
