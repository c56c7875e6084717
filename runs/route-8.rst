Release 1.0.1 from a clean clone, with the detailed route in parts
=================================================================

Why
---

The build folder of ``route-7`` and ``eco-7`` was lost with the build
machine, so no database of release 1.0.1 was left. ``route-7``'s detailed
route took 5 h 54 min on 14 threads, longer than a working session, and a
router whose session ends keeps nothing. Since commit 2fa4677 the make
routes in parts that each write a database (four since commit 25e744d,
``runs/eco-window.rst``), and since then a hold repair on the routed
database follows the repair round.

What was run
------------

``make routed THREADS=14`` in a fresh clone of commit d9c96d7, on an
empty build folder under ``/var/cache``, up to the start of the detailed
route, where it was stopped; its inputs up to the global route are those
of every commit since. The make was then started again as ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` at main's head, which went on from the
global route's database. A CI run at commit b9468df ran beside the tree
and the global route, at nice 5.

=============================== ========= ======================================
Stage                           Time      Figures
=============================== ========= ======================================
synthesis                       5 min     ``1_2_yosys`` 4 min 19 s
floorplan                       4 min
global placement                22 min    ``3_3_place_gp`` 21 min 33 s
resize and detailed placement   12 min
clock tree                      20 min    3,703 hold buffers
global route and its repairs    57 min    29 of 30 extra iterations, 0
                                          overflow; setup +16.0 ps at SS
hold leftovers (``grt-hold``)   2 min     hold at FF -29.6 ps, 8 endpoints;
                                          21 buffers not routable
                                          (GRT-0116), database kept
part 1: the flow's pass 0       54 min    pin access 3 min 49 s, pass 0
                                          48 min 28 s, 39,208 violations
=============================== ========= ======================================

Every figure up to the end of pass 0 equals ``route-7``'s (the same hold
buffers, slacks, leftovers and 39,208 violations after pass 0), so the
build repeats ``route-7`` exactly. Pass 0 took 48 min 28 s against 78.8
min there, with CI beside it in both runs.

Part 2
------

The second part (pass 1) stopped 22 minutes into its INCR step, at 50%
of the die with 16,015 violations found so far, on DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stream_in/u_roi_fill/gen_entry\[7\].stored_column\[6\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_stream_in/u_roi_fill/gen_entry\[63\].stored_column\[2\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin gen_lane\[7\].u_lane/u_mac_lane/accumulator\[8\]$_DFF_P_/D does not have access point

Pass 0 had routed the three nets, and in the first part's database each
of the three pins carries a preferred access point. The repair round's
route met the same error on pins that it had not touched (``eco-3``,
``eco-6``), and its cause is still not found. Since commit 8da6ce4 a part
that stops so runs again with the nets at those pins ripped up, so that
its INCR step routes them, up to four attempts, and the list of pins
stays until the part ends well. The make was started again at the
next commit with the three pins in the list, and the part began with
``route_part: 3 pins at DRT-1231 before, 3 nets ripped up``.

PART2-TO-COME
