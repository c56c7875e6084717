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

At 50% of the die the INCR step met DRT-1231 again, at a fourth pin
(``gen_lane\[1\].u_lane/u_vrf/gen_entry\[4\].value\[3\]$_DFF_P_/D``),
after 45 minutes with CI beside it. Pin access was the same in both
sessions (18,572 access points generated, 0 pins without one), so the
error does not come from pin access itself; its cause is not found. The
INCR step checks every window of the die: it found 16,015 violations by
30% and 23,874 by 60%, and took about as long as a pass. That attempt
stopped on it, and the make's second attempt began with the four pins'
nets ripped up; the working
session ended during it. The build folder keeps the global route, the
first part's database (pass 0) and the list of the four pins.

What this means for the next run
--------------------------------

- On this machine pass 0 took 48 min against 79 min in ``route-7``. If
  the other passes scale alike, the flow's route in one session would
  take about 3 h 40 min, which fits a working session with the repair
  round, the hold repair, the final stage and the sign-off steps only
  narrowly.
- In parts, each new session costs its pin access and an INCR step of
  about an hour, and it can stop on DRT-1231 at pins that the earlier
  part routed, which costs another INCR step per attempt.
- A part can begin with an ALL pass at offset 0 instead of the INCR step
  (on gcd, 63 to 57 violations), which saves the INCR step of each ALL
  part; the last part still needs the INCR step before its DRC steps.
  This was not tried at full size.
