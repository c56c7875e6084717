Release 1.0 rebuilt from a clean checkout: synthesis to the routed database
===========================================================================

``make final THREADS=14`` in a fresh clone of commit eb42888, on an empty
build folder under ``/var/cache``, on a machine on which the earlier build
folders were gone. Release 1.1's ECO starts from release 1.0's final
database, so the release had to be built again first. Beside the build ran
simulation and synthesis jobs of one or two threads, and from the detailed
route on a trial session of the ECO script on copies of the build's
databases.

Stages
------

=============================== ========= ======================================
Stage                           Time      Figures
=============================== ========= ======================================
synthesis                       2 min     ``1_2_yosys`` 1 min 57 s
floorplan                       2 min
global placement                9 min     ``3_3_place_gp`` 8 min 51 s
resize and detailed placement   4 min
clock tree                      7 min
global route and its repairs    36 min    setup +7.0 ps at SS (flow's report)
hold leftovers (``grt-hold``)   4 min     hold at FF +5.6 ps after, 13 buffers
detailed route                  2 h 38    0 violations, 768,246 um, 1,012,793 vias
fill                            17 s
=============================== ========= ======================================

From the start to the filled routed database took 3 hours 39 minutes
(22:36 to 02:15 UTC). Every figure equals ``route-4``'s and ``route-3``'s:
the setup slack at global route, the 13 hold buffers, the detailed route
pass by pass (39,320, 8,396, 7,101, 406, 76, 17, 10, 6, 6 and 0
violations), the wire length and the via count. The passes took 28.0,
39.2, 36.6, 20.1, 7.0, 7.2, 1.7, 1.7, 1.4 and 11.2 minutes, with a peak of
34.0 GB.

The make was stopped as the repair round started, because the round takes
about 3.5 hours (``eco-6``) and could not end before the session did. The
content stamps of every stage through the routed database are kept in the
build folder, so the next make resumes at the round.
