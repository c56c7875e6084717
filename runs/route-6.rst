Release 1.0 rebuilt from a clean checkout again: synthesis to the routed database
=================================================================================

``make final THREADS=14`` in a fresh clone of commit 7b2b47c, on an empty
build folder under ``/var/cache``: the build folders of ``route-5`` were
gone with the machine, and release 1.1's ECO starts from release 1.0's
final database. Beside the build ran the preliminary CI run of commit
27525a2 (at the lowest priority, during placement and the clock tree), one
synthesis of the patched copy (``make eco1-synth``, 2 threads) and, from the
global route on, the ECO trials of ``runs/eco1-route-trial.rst`` at a lower
priority.

=============================== ========= ======================================
Stage                           Time      Figures
=============================== ========= ======================================
synthesis                       2 min     ``1_2_yosys`` 2 min 1 s
floorplan                       1.5 min
global placement                16.5 min  ``3_3_place_gp`` 16 min 28 s
resize and detailed placement   4 min
clock tree                      7 min     ``4_1_cts`` 6 min 54 s
global route and its repairs    29 min    ``5_1_grt`` 28 min 34 s
hold leftovers (``grt-hold``)   1 min     hold at FF +5.6 ps after, 13 buffers
detailed route                  2 h 18    0 violations, 768,246 um, 1,012,793 vias
fill                            17 s
=============================== ========= ======================================

From the start (05:38 UTC) to the filled routed database (08:58) took 3
hours 20 minutes. Every figure equals ``route-5``'s: the 13 hold buffers
and +5.6 ps at FF, the detailed route pass by pass (39,320, 8,396, 7,101,
406, 76, 17, 10, 6, 6 and 0 violations), the wire length and the via
count. The router's peak was 34.1 GB. Global placement took 16.5 minutes
against ``route-5``'s 9, beside the CI run.

The make went on into the repair round at 08:59, which was still running
when this record was committed.
