Release 1.0.1 from a clean clone, with the route in one session
================================================================

Why
---

The build folder of ``route-8`` was lost with the build machine, so no
database of release 1.0.1 was left. The route in parts had not served at
full size (``route-8``), so since commit 936520a the make runs the
flow's detailed route in one session again, as ``route-7`` did, and keeps
the parts behind ``ROUTE_IN_PARTS=1``.

What was run
------------

``make grt THREADS=14`` in a fresh clone of commit 936520a, on an empty
build folder under ``/var/cache``, then ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` in the same clone, which went on from the global
route's database. No stage input changed between the two. A CI run at
commit 6287e05 ran beside the clock tree, the global route and the
start of the detailed route, at nice 5, and passed (4 of 4 steps) in
24 min 35 s.

=============================== ============ ======================================
Stage                           Time         Figures
=============================== ============ ======================================
synthesis                       2 min 34 s   ``1_2_yosys``
floorplan                       2 min 3 s
global placement                9 min 27 s   ``3_3_place_gp``
resize and detailed placement   5 min 21 s
clock tree                      8 min        3,703 hold buffers
global route and its repairs    33 min 22 s  29 of 30 extra iterations, 0
                                             overflow; setup +16.0 ps at SS
hold leftovers (``grt-hold``)   2 min        hold at FF -29.6 ps, 8 endpoints;
                                             21 buffers not routable
                                             (GRT-0116), database kept
detailed route                  2 h 22 min   0 violations, 766,169 um,
                                             1,016,020 vias, peak 36.1 GB
fill                            18 s
=============================== ============ ======================================

The detailed route, pass by pass, on 14 threads:

======================== ============ ==========
Step                     Elapsed      Violations
======================== ============ ==========
pin access               2 min 24 s
pass 0                   28 min 24 s  39,208
pass 1                   37 min 52 s  8,530
pass 2                   32 min 32 s  7,205
pass 3                   19 min 37 s  411
pass 4                   8 min 17 s   108
pass 5                   4 min 36 s   23
pass 6 (guide tiles)     1 min 48 s   1
pass 7 (guide tiles)     42 s         1
pass 8 (stubborn tiles)  4 min 21 s   0
all                      2 h 18 min   0
======================== ============ ==========

Every figure equals ``route-7``'s: the 3,703 hold buffers of the tree,
the global route's slack and leftovers, the violations after each pass,
the wire length and the via count. So the build repeats ``route-7``
exactly, and ``route-7``'s passes were slower on that machine alone.
The router's session took 2 h 22 min in all, against 5 h 54 min there.
