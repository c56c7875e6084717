Release build from a clean checkout: synthesis to the routed repair round
=========================================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 9574c32, on an empty build folder under ``/var/cache``, with
nothing else of size running beside it except one CI run at the lowest
priority during synthesis and placement and another during the repair
round. It is the first build of the design from a clean checkout that
reached the routed repair round, and it is the build that release 1.0's
sign-off is to come from.

When the route stage had ended and the repair round had started, the make
was stopped and started again in the same clone at commit 27f480f, whose
only change to a stage input is the repair round's move of SRAM clock
taps (``flow/eco.tcl``, ``flow/sram_clock_taps.tcl``, ``sram-taps``). The
restarted make found every earlier stage current by its content stamps
and began the round again, so that the round and every later stage run
under the Makefile and the stamps of that commit.

Stages
------

=============================== ========= ======================================
Stage                           Time      Figures
=============================== ========= ======================================
synthesis                       6 min     ``1_2_yosys`` 2 min 46 s
floorplan                       2 min
global placement                12 min    ``3_3_place_gp`` 11 min 46 s
resize and detailed placement   6 min
clock tree                      9 min
global route and its repairs    37 min    setup +7.0 ps at SS (flow's report)
hold leftovers (``grt-hold``)   4 min     hold at FF -56.3 to +5.6 ps, 13 buffers
detailed route                  2 h 53    0 violations, 768,246 um, 1,012,793 vias
fill                            17 s
=============================== ========= ======================================

From the start to the filled routed database took 4 hours 3 minutes
(04:29 to 08:32 UTC). Every figure above equals ``route-3``'s, which came
from the same stage inputs on another machine: the hold leftovers to the
buffer, and the detailed route pass by pass (39,320, 8,396, 7,101, 406,
76, 17, 10, 6, 6 and 0 violations) to the wire length and the via count.
The build is therefore repeatable from committed files with the thread
count pinned.

The detailed route's passes took 28.5, 45.6, 36.2 and 24.3 minutes, then
7.6, 7.5, 2.3, 2.0, 1.5 and 13.5 (the stubborn tiles), 2 hours 49 minutes
in all on 14 threads with a peak of 33.8 GB, against 5 hours 37 minutes
for the same passes in ``route-3``, where the first passes ran beside a CI
run and on a slower machine.

Repair round
------------

The round read the routed database with its extracted parasitics, both
corners in one session. Its input figures equal those that ``route-3``'s
round read:

.. code-block:: text

   eco before slow: worst setup -32.6 ps, worst hold 9.7 ps
   eco before fast: worst setup 317.6 ps, worst hold -5.5 ps
   eco before: setup violations 5, hold violations 12, max slew violations 86
   eco clock_slew: 9550 clock pins, worst 94.9 ps at gen_lane[9].u_lane/stall_copy$_DFF_P_/CLK, 1 nets over 55.0 ps
   eco port skew before fast: 407 port registers, mean 327.1 ps, worst 57.8 ps at u_stream_out/noc_tlast$_SDFFE_PP0P_/CLK, 9 over 55.6 ps
   eco SRAM clock skew before: 64.0 ps late at slow, 39.4 ps early at fast, 17 pins
   eco: SRAM clock buffer gen_bank_3__u_spad_bank_u_regfile_clock_buffer from clknet_leaf_52_clk
        (input at 480.5 ps) to clknet_leaf_53_clk (load 27.7 um away at 432.5 ps): estimated spread 29.8 ps

The SRAM spread of 64.0 ps is of late arrivals at SS; ``make targets``
took the mean of early and late on ``signoff-3``'s final database and read
60.3 ps. On the routed database the move planned for bank 3 is to another
tap than on the global route (``sram-taps``), 27.7 um away, with the same
estimated result.

First attempt of the round: GRT-0228
------------------------------------

The round of commit 27f480f moved bank 3's buffer right after planning
it, ahead of the repair. Its threshold swaps and its slew repair (114
buffers in 66 nets) went as in ``eco-5``, but setup repair then found 6
endpoints under zero (worst -12.3 ps, ``gen_lane[3].u_lane/stall_copy``)
where ``eco-5`` found 3, and its first move stopped the tool in the
incremental global router:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (55, 89) usage=65535 limit=3300
   Error: eco.tcl, 390 GRT-0228

A usage of 65535 is an unsigned count taken below zero. The gcell (55,
89) lies at about (31, 51) um, far from bank 3's buffer at (118, 85) um,
so the move's own nets are not shown to be the cause; the cause was not
found. Two copies of the round, stopped after ``global_route
-end_incremental``, then ran side by side on 4 threads on the same input:

========================================= ============= ==================
Copy                                      Setup repair  Nets changed /
                                                        ripped up
========================================= ============= ==================
no SRAM move (the round of ``eco-5``)     3 endpoints,  2,093 / 1,665
                                          passed
SRAM move after legalization, just        3 endpoints,  2,096 / 1,668
before the rip-up                         passed
========================================= ============= ==================

Both passed, with ``eco-5``'s figures after repair (setup +3.4 ps at SS,
hold +5.1 ps at FF on the estimate, one slew pin left, largest move 13.5
um). The round now moves the buffers in the second place (commit
1e7396f), so no repair follows the move. On the routed input, bank 3's
paths had at least 540.5 ps of setup slack at SS into the bank, 15.0 ps
of hold slack at FF into it (which an earlier clock widens) and 225.3 ps
of hold slack at FF out of it, against a clock 50.6 ps earlier at SS and
21.5 ps at FF on the global route (``sram-taps``). The other loads of the
two tap nets shift by one buffer input's load and are not repaired
again.

State
-----

The make was started once more in the clone, at commit 1e7396f. Its
repair round began at 09:10 UTC, gave the copy's figures up to the global
route (2,096 nets changed, 1,668 ripped up, ``global_route
-end_incremental`` passed) and started its detailed route, which was then
stopped in its first pass to give the machine to a CI run. ``make
signoff`` in the same clone, pulled to commit 6dd8168, later resumed at
the repair round and ran it to the end (``eco-6``), and the sign-off of
its final database is ``signoff-4``.
