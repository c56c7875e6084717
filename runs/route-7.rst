Release 1.0.1 from a clean checkout: synthesis to the routed database
=====================================================================

``make final THREADS=14`` in a fresh clone of commit 9aec6cb, on an empty
build folder under ``/var/cache``. It is the first build of release
1.0.1: release 1.0's design with the two RTL repairs (``stream_in``,
``roi_fill``), the 10% check derate on the macros' setup and hold, and
``rst_n`` clocked in the test modes and in the flow's constraints. Two CI
runs ran beside it, at commits 81168c0 (20:15 to 21:20 UTC, during
placement, the tree and global route) and e3173ea (from 23:19, at nice 5).

First attempt
-------------

=============================== ========= ======================================
Stage                           Time      Figures
=============================== ========= ======================================
synthesis                       5 min     ``1_2_yosys`` 4 min 12 s
floorplan                       3.5 min
global placement                36 min    ``3_3_place_gp`` 35 min 39 s
resize and detailed placement   9.5 min
clock tree                      14 min    2,462 hold endpoints, 3,703 hold buffers
global route and its repairs    66 min    route 21 min 24 s, 29 of 30 extra
                                          iterations, 0 overflow; 1,024 hold
                                          endpoints; setup +16.0 ps at SS
                                          (flow's report); design area
                                          14,448 um2, 52%
hold leftovers (``grt-hold``)   2 min     hold at FF -29.6 ps, 8 endpoints,
                                          21 buffers in four rounds; stopped
=============================== ========= ======================================

The stages ran slower than in ``route-6`` (global placement 16.5 min, the
tree 7 min, global route 29 min), partly because the first CI run shared
the machine. The global route itself needed 29 of its 30 extra iterations
to clear the overflow.

``grt-hold`` then stopped the make. After its 21 buffers were legalized,
the incremental route of their nets ended with GRT-0116 (congestion
remains), with one gcell over capacity by one track near (110.0, 35.9) um,
where bank 0's data nets, lane 6's register-file clocks and the program
store's nets cross. On that failure the make deletes the stage's database
so that the stage is run again, and the 66 minutes were lost.

The cause is the incremental route: it routes only the changed nets, and
with no free track left there it cannot move the others, while the stage's
own route clears the same region by negotiating every net again. Commit
7aeb97f therefore caught a failed incremental route in ``grt-hold`` and
routed every net again with the stage's 30 extra iterations. On the flow's
``gcd`` example, a forced failure of the incremental route (GRT-0232 with
the layers' capacity cut to 1%) was followed by a full route that
completed in the same session.

Second attempt
--------------

The make was started again at 22:27 in the same clone, pulled to commit
7aeb97f, and went on from the global route stage, whose database was gone.
The stage repeated the first attempt exactly (the same 3,857,671 units of
3D usage and the same leftovers), and the incremental route failed again
with GRT-0116. The full route then cleared the overflow, but it changed the
routes that the stage's repair had judged:

.. code-block:: text

   grt-hold before: worst max slack at slow 16.0 ps
   grt-hold before: worst min slack at fast -29.6 ps
   grt-hold before: setup violations 0, hold violations 8
   [ERROR GRT-0116] Global routing finished with congestion.
   grt-hold: the incremental route failed (GRT-0116), so every net is routed again
   grt-hold after: worst max slack at slow -127.4 ps
   grt-hold after: worst min slack at fast -67.2 ps
   grt-hold after: setup violations 15, hold violations 256

The make was stopped at the start of the detailed route, since 143 ps of
setup lost in the global route would not be judged well after it.

Third attempt
-------------

Since commit dec1da3 a failed incremental route ends ``grt-hold`` with
status 3, and the make keeps the stage's database as it was: 0 overflow,
+16.0 ps setup at SS and 8 hold endpoints at FF down to -29.6 ps, which
the repair round takes after the detailed route. The make was started
again at 23:40 at that commit and went on from the global route stage,
which took 65 minutes and repeated the figures above. ``grt-hold`` then
ended as intended:

.. code-block:: text

   grt-hold before: worst min slack at fast -29.6 ps
   grt-hold before: setup violations 0, hold violations 8
   [ERROR GRT-0116] Global routing finished with congestion.
   grt-hold: the incremental route of the 21 buffers' nets failed (GRT-0116)
   grt-hold: the stage's database is kept without them

The detailed route began at 00:46 on that database. It was stopped before
its first pass ended, when the working session closed. The global route's
database was kept in the build folder.

Fourth attempt: the detailed route
----------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` was started at 02:17
UTC on 28 December in the same clone, pulled to commit b53aeeb, which
changes no stage input after dec1da3, so the make went on from the kept
global-route database. A CI run at commit b53aeeb ran beside it from
02:18 to 03:45 at nice 5, during pin access and the first pass.

======================== ========== ==========
Step                     Elapsed    Violations
======================== ========== ==========
pin access               7 min 13 s
pass 0                   78.8 min   39,208
pass 1                   98.7 min   8,530
pass 2                   84.5 min   7,205
pass 3                   47.0 min   411
pass 4                   16.6 min   108
pass 5                   9.6 min    23
pass 6 (guide tiles)     4.5 min    1
pass 7 (guide tiles)     1.9 min    1
pass 8 (stubborn tiles)  12.5 min   0
all                      5 h 54 min 0
======================== ========== ==========

The route ended with 0 violations, 766,169 um of wire and 1,016,020
vias, with a peak of 34.0 GB, and the filled database
(``5_3_fillcell.odb``) was written at 08:22. The counts follow
``route-6``'s pass by pass (39,320, 8,396, 7,101, 406, 76 and on), but
each pass took about twice as long as there (2 h 18 min in all), the
first with CI beside it and the others alone on the machine. The cause of
the slower passes was not found.

The repair round then began on the old script, which routes the whole
die. Its first lines give the routed database's timing, on its own
extraction with one SPEF read for each corner:

.. code-block:: text

   eco before slow: worst setup -8.8 ps, worst hold 14.2 ps
   eco before fast: worst setup 317.7 ps, worst hold -28.8 ps
   eco before: setup violations 2, hold violations 7, max slew violations 67
   eco clock_slew: 9550 clock pins, worst 171.0 ps at u_stream_in/start_pending$_SDFFE_PP0P_/CLK, 4 nets over 55.0 ps
   eco port skew before slow: 407 port registers, mean 584.3 ps, worst 52.5 ps at rst_early$_DFF_P_/CLK, 0 over 55.6 ps
   eco SRAM clock skew before: 60.6 ps late at slow, 36.4 ps early at fast, 17 pins

The round planned two SRAM clock buffer moves (bank 3 and the program
store, estimated spreads 48.6 and 41.7 ps). It was stopped by hand in its
incremental global route, before any repair, so that the working session
could close between runs. A make at commit
a1f2b48 or later goes on from the filled database with the round's
windowed route (``eco-window``).

Macro inputs and rst_n at the global route
------------------------------------------

``scripts/constraint_checks.tcl`` (the script of ``make constraint-checks``)
was run on the kept global-route database with the stage's estimated
parasitics (``5_1_grt_slow.spef`` at SS, ``5_1_grt_fast.spef`` at FF), in
func and capture. Every one of the 1,290 macro inputs carries the 1.10
check derate in both modes.

=================================== ========== ========== ====================================
Path                                Setup, SS  Hold, FF   Worst endpoint
=================================== ========== ========== ====================================
macro inputs (func and capture)     +420.4 ps             ``gen_bank[0]`` ``wmask_in[28]``
macro inputs (func and capture)                +7.3 ps    ``gen_bank[7]`` ``wdata_in[7]``
``rst_n`` in capture                +62.2 ps              ``rst_csr``
``rst_n`` in capture                           +41.8 ps   the synchronizer's first stage
=================================== ========== ========== ====================================

These are the flow's estimates before the detailed route, not sign-off
figures. Shift has the same hold as capture and 4 ns more of setup.

Hold endpoints at the global route
----------------------------------

The 8 hold endpoints that ``grt-hold`` could not keep were read on the
kept global-route database with ``report_checks -format end`` at FF, in
a one-off session with the stage's parasitics read for each corner
(``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``), which put the worst at
-31.0 ps against the flow's -29.6:

========================================================== ========
Endpoint                                                    Hold, FF
========================================================== ========
``u_stream_in/u_roi_fill/lookup_inside`` D                  -31.0 ps
``gen_lane[7].u_lane/u_vrf/gen_entry[4].value[4]`` SI       -21.8 ps
``gen_bank[2].u_spad_bank/request_bytes[7]`` SI             -16.3 ps
``u_stream_in/u_roi_fill/lookup_data[43]`` SI               -11.3 ps
``u_stream_in/u_roi_fill/lookup_row_end`` D                  -9.7 ps
``u_stream_in/u_roi_fill/lookup_tile_column[2]`` SI          -7.4 ps
``gen_bank[0].u_spad_bank/request_row[4]`` D                 -4.1 ps
``u_stream_in/u_roi_fill/lookup_data[30]`` D                 -3.4 ps
========================================================== ========

In the same session, a trial swapped cells of these paths to slower
threshold flavours, one at a time while the cell kept 20 ps of setup: it
found 3 swaps (an OA22, a buffer and an AND5, LVT to RVT) and took the
worst to -27.7 ps, since the paths run through one or two cells behind
the launching register. So the endpoints need the repair round's
buffers, and with them a detailed route. The trial's script was not kept.

Not checked
-----------

- The congestion near (110, 36) um was read from the router's report
  alone. The layout picture of the spot was not drawn.
- The hold endpoints' slack after the detailed route is for the repair
  round's record.
