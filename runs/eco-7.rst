Repair round of release 1.0.1, with the busy repair
===================================================

The repair round of ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in
the clean clone of ``route-7``, on its routed and filled database. The
stages up to the route stage were built at commits 9aec6cb to b53aeeb
(``route-7``). Their content stamps held at the later commits, which
change no input of theirs: the layout's synthesis now reads the RTL
without the busy repair from ``build/flow/layout_rtl``, whose content
equals the RTL that the layout was built from. A synthesis of those files
in a fresh clone gave a netlist equal to the layout's, line for line,
apart from the source paths in its attributes.

What the round did
------------------

The round's own log lines in attempt 5, shortened. Up to the rip-up,
attempts 3 to 5 gave the same lines.

.. code-block:: text

   eco before slow: worst setup -8.8 ps, worst hold 14.2 ps
   eco before fast: worst setup 317.7 ps, worst hold -28.8 ps
   eco before: setup violations 2, hold violations 7, max slew violations 67
   eco clock_slew: 9550 clock pins, worst 171.0 ps at u_stream_in/start_pending$_SDFFE_PP0P_/CLK, 4 nets over 55.0 ps
   eco SRAM clock skew before: 60.6 ps late at slow, 36.4 ps early at fast, 17 pins
   eco swapped slow: worst setup 5.9 ps, worst hold 14.2 ps
   [INFO RSZ-0038] Inserted 137 buffers in 77 nets.
   [INFO RSZ-0059] Removed 3 buffers.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco repaired slow: worst setup 5.9 ps, worst hold 19.4 ps
   eco repaired fast: worst setup 359.6 ps, worst hold 5.0 ps
   eco repaired: setup violations 0, hold violations 0, max slew violations 0
   busy repair: 7 cells added, 2 loads of u_stream_in/fill_busy moved to the gated net
   eco: 2 movable cells left a lane group whose region lies out of reach
   eco: the legalizer moved 150 of 186 movable cells
   eco: moved 9.99 um: hold18982 (BUFx2_ASAP7_75t_R)
   eco: moved 5.29 um: u_stream_in/u_roi_fill/busy_busy_repair (AND2x2_ASAP7_75t_L)
   eco: 1987 nets changed, 1671 routed nets ripped up
   eco_route: a window of 11157 boxes at a margin of 0.3 um: 1671 ripped nets
              and 24943 routed nets go to the router, 51897 routed nets are held

The "repaired" figures are the round's estimate (scaled layers for the
changed nets, extracted parasitics for the rest) before the busy repair's
cells were added; no routed timing of the round exists yet.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Ended
   * - 1
     - b1ec6a6
     - in legalization: a wire buffer of lane 7, put by repair in lane 5's
       column on a net across the lanes, joined lane 7's group by its name
       and was carried 28.6 um into that column, over the round's limit
       of 20 um
   * - 2
     - f30f883
     - in ``repair_design`` with RSZ-0074 on an untouched net of lane 8
       (a route tree that reached 1 of its 16 pins)
   * - 3
     - 966ba64
     - stopped by hand in the first pass of the detailed route
   * - 4
     - 343d448
     - stopped by hand in the first pass of the detailed route
   * - 5
     - 1ce9628
     - stopped by hand after the first pass of the detailed route

Attempt 1 had no busy repair. Since f30f883 a new cell in a lane group
whose region lies more than 2.16 um away leaves the group before
legalizing, and joins the nearest lane group within that reach, if any.
In attempt 3 two cells left their group and the legalizer moved no cell
more than 10 um.

Attempt 2 made the busy repair (``flow/busy_repair.tcl``, 7 cells) right
after the incremental global route started, then ended and restarted it
to route the new nets for the estimate. One-off sessions on the same
input, each with 4 threads, showed the cause:

.. list-table::
   :header-rows: 1

   * - Order
     - Result
   * - start, repair, end, start, estimate from global routes, ``repair_design``
     - RSZ-0074 on ``gen_lane[8].u_lane/u_vrf/net8238``
   * - as above, the end with ``-allow_congestion``
     - 18 nets rerouted, same RSZ-0074
   * - start, end, start with no repair
     - ``repair_design`` passed
   * - start, repair, estimate from global routes
     - EST-0005 (no global route for the new nets)
   * - repair before the start
     - EST-0005
   * - start, estimate, repair, ``repair_design``
     - EST-0104 (inconsistent parasitics state)
   * - start, repair, estimate from placement
     - ``repair_design`` passed

Since 966ba64 the repair's cells come after the round's timing repair and
ahead of legalization, and the global router routes their nets with the
round's own. The repair is not timed before the route. Its worst setup
path on the routed input, the command clock gate's enable through the
gated busy net, had 409 ps of slack at SS with no wire on the new nets.

Attempt 3 windowed the detailed route over the ripped nets' guides
grown by 2 um. The repair had split about 500 read-data nets of some
200 um, so the window freed 66,073 of the 76,840 routed nets and held
10,767. The first pass reached 11,626 violations at 60% of the die in
35 minutes, on course for a route of the whole die (``eco-6`` took 3 h
9 min on a faster machine), and was stopped. Since 343d448 a ripped net
opens windows only at its pins.

Attempt 4 still judged the other nets by their guides, which are boxes of
whole routing cells, and freed 49,642 nets. Its first pass reached 6,495
violations at 30% of the die and 11,767 at 60% (35 minutes), the same
course as attempt 3, and was stopped. Since 1ce9628 a net is freed when a
segment of its wire lies within the margin of a window, and the margin is
0.3 um. Counted on attempt 4's repaired database, without routing:

.. list-table::
   :header-rows: 1

   * - Window
     - Margin (um)
     - Routed nets freed
     - Held
   * - ripped nets' guides, nets by guides
     - 2
     - 66,073
     - 10,767
   * - ripped nets' pins, nets by guides
     - 2
     - 49,642
     - 27,198
   * - ripped nets' pins, nets by guides
     - 0.3
     - 30,660
     - 46,180
   * - ripped nets' pins, nets by wires
     - 2
     - 47,380
     - 29,460
   * - ripped nets' pins, nets by wires
     - 0.3
     - 24,943
     - 51,897

On the flow's ``gcd`` example with 6 buffers (``make eco-window-trial``)
the wire rule freed 113 nets at 0.3 um and 378 at 2 um, and both routes
ended with 0 violations and no new marker of the router's rule check.

Attempt 5 freed 24,943 nets and held 51,897. Its first pass took 63.7
minutes on 14 threads (peak 32.2 GB) and ended with 20,799 violations,
against 39,208 in ``route-7``'s first pass over the whole die from its
global route and 18,929 in ``eco-6``'s first pass over the whole die.
The counts at 30% and 60% of the die were 6,810 and 11,946, within 5%
of attempts 3 and 4, so the number of free nets did not set them. The
violations lie on every layer from M1 to M7:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    775      0    658      0    122      0     92      0
   EOL                  0    263      0    256      0    361      0    106      0     58      0      8
   Metal Spacing     1036   1656      0    597      0    397      0    175      0     90      0     11
   Recheck              1    482      0    399      0    488      0    251      0     87      0     12
   Short                0   1297     90   1444     25   2372     71    888     20    701      3     35
   eolKeepOut           0   1686      0    991      0   1943      0    561      0    264      0     27
   Total wire length = 767046 um.
   Total number of vias = 1039829.

The round was stopped there, because the passes still to come would not
end, with the final stage and the sign-off after them, inside the working
session. ``eco-6``'s route needed nine passes after one of this size.

Not found and not run
---------------------

- Where the first pass's violations lie, and whether they involve held
  nets, which the router cannot move. The router wrote no report of them,
  since a report is written only at the end (``-drc_report_iter_step``
  would give one for each pass). The repaired database that the route
  read (``5_route_repaired.odb``) stays in the build folder for that
  study.
- The routed timing of the round, the final stage, the sign-off and the
  project's scripts on release 1.0.1.

