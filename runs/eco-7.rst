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
   * - 6
     - d4bff15
     - stopped by hand in the second step of the incremental route
   * - 7
     - 5271a57
     - stopped by hand in the second step of the incremental route
   * - 8
     - bb947fd
     - routed with 0 violations; sign-off failed (netlist names, hold at
       FF, clock slew at TT)
   * - 9
     - d764644
     - in the incremental global route after the hold repair at 15 ps
       (GRT-0116)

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

Since d4bff15 the round routes the ripped nets incrementally, step by
step (``flow/eco_route.tcl``): a first step in the router's rip-up mode
INCR routes only the nets without wires, along their guides, and later
steps reroute the nets at the markers left (mode DRC). On ``gcd`` the INCR
step changed the wires of 4 of 399 routed nets, against 205 for a step
in mode ALL (``eco-window``).

Attempt 6 ripped up the same 1,671 routed nets. Pin access took 4 min 10 s
and track assignment 38 s. The INCR step took 60.5 minutes on 14 threads
(CPU 13 h 12 min, peak 31.8 GB) and left 20,261 violations, with 6,587,
11,673, 15,879 and 18,486 at 30%, 60%, 80% and 100% of the die, about
as many as the windowed pass of attempt 5. The next step (mode DRC, 8
maze iterations) reached 10% of the die in 15 minutes with the count
unchanged, on course for about 2.5 hours a step, and was stopped.

The INCR step was then run again, alone, on a copy of attempt 6's
repaired database with a marker report (``-output_drc``, one-off session,
14 threads): 20,261 violations, the same count. Read against the round's
lists and the two databases:

- The INCR step routed the 1,997 nets without wires and changed the
  wires of 12 of the nets that were routed in its input. 17,571 markers
  involve a net that it routed; 2,690 involve only nets that it did not
  route, or those and a power net (mostly clock nets of the register file
  against the M1 and M2 rails). The router's rule check
  (``drt::check_drc``) on the 30-um strip at the west edge found 68
  markers on ``route-7``'s routed database and 47 on the repaired one,
  against 713 in that strip after the step.
- The markers lie mostly in a band 30 to 45 um from the south edge,
  between 30 and 150 um from the west edge (16,441 of 20,261 in the
  30-um columns from 30 to 150 um).
- Of the 587 cells that the round counted as changed, 179 were new, 8
  resized and none moved; the other 400 were only reconnected, mostly
  loads of split read-data and register-file nets. Of the 1,671 ripped
  routed nets, 141 had a changed set of pins or lay on a new or resized
  cell. The other 1,530, all nets of reconnected loads whose pins had
  not changed, were in 14,082 of the 20,261 markers.

Since 5271a57 a net is ripped up only when its pins changed, when a cell
on it is new, resized or moved, or a cell of the busy repair, and when an
SRAM clock buffer left it.

Attempt 7 ran the same round up to the rip-up, which now gave:

.. code-block:: text

   eco: 328 nets changed, 19 routed nets ripped up

The other changed nets had no wires at that point (new nets, and nets
whose wires the repair had taken off). Pin access took 5 min 8 s. The
INCR step took 61.3 minutes on 14 threads (CPU 13 h 31 min, peak 32.3
GB) and left 7,427 violations, against 20,261 in attempt 6 (2,416, 4,354
and 6,021 at 30%, 60% and 80% of the die):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    182      0    223      0     56      0     48      0
   EOL                  0     43      0     54      0    117      0     38      0     20      0      1
   Metal Spacing     1040   1460      0    126      0    106      0     73      0     28      0      3
   Recheck              1     64      0     68      0     69      0     44      0     12      0      2
   Short                0    407     28    349      6    575     27    387      8    298      3     28
   eolKeepOut           0    255      0    231      0    605      0    219      0    120      0      3

The next step (mode DRC) reached 6,267 violations at 30% of the die and
40% after 36 minutes, on course for about 90 minutes a step, and was
stopped.

The metal spacing on M1 (1,040, and 1,036 in attempts 5 and 6) did not
change with the nets ripped up. In attempt 6's marker report, 2,043
metal-spacing markers on M1 (839) and M2 (1,204) lay between a power
net and a net that the step did not route, and every one of those nets
carries one of the clock tree's non-default rules (``CTS_NDR_*``: on M1
to M3 a width of 18 nm and a spacing of 36 nm, twice the layers' own
spacing; 879 nets of the block carry one). One that was read lies at the
input pin of a clock buffer of lane 0's register file, under the rail.
``route-7``'s route, which laid those wires, ended with 0 violations, and
the router's rule check on the routed database does not report them.
Spread over every lane, they give every window of the die work in every
DRC step, which is why the second step was as slow as a pass over the
whole die. Since bb947fd the routed nets with such a rule lose it for the
round's route and get it back before the database is written
(``flow/eco_route.tcl``), and since 7c2a6bc only for the incremental
route (``eco-window``). A ripped net keeps its rule.

Attempt 8 ran the same round (328 nets changed, 19 routed nets ripped
up) and took the rule off 879 routed nets. The route:

.. code-block:: text

   eco_route: 879 routed nets with a non-default rule lose it for the route
   eco_route: step 0 (7 0 3 8 0 32 0.8 3 1): 4473 violations
   eco_route: step 1 (7 0 8 8 32 32 0.8 0 0): 2490 violations
   eco_route: step 2 (7 -1 8 8 32 32 0.8 0 0): 36 violations
   eco_route: step 3 (7 -2 8 8 32 32 0.8 0 0): 9 violations
   eco_route: step 4 (7 -3 8 8 32 32 0.8 0 0): 9 violations
   eco_route: step 5 (7 -4 8 8 32 32 0.8 0 0): 0 violations
   eco_route: 0 violations left by detailed_route
   eco_route: 78652 nets routed in the input have wires

The steps took 13.3, 17.1, 5.1, 1.2, 0.7 and 2.5 minutes on 14 threads
(peak 30.5 GB), after 5.0 minutes of pin access, and the route session 46
minutes in all, against 61.3 minutes for attempt 7's first step alone.
The first step left no metal spacing on M1 to speak of (2, against
1,040). The routed database has 765,605 um of wire and 1,022,678 vias.
The round's own timing of it, on extracted parasitics:

.. code-block:: text

   eco after slow: worst setup 10.6 ps, worst hold 11.7 ps
   eco after fast: worst setup 352.4 ps, worst hold -5.0 ps
   eco after: setup violations 0, hold violations 2, max slew violations 0
   eco port skew after slow: 407 port registers, mean 597.5 ps, worst 48.9 ps at rst_early$_DFF_P_/CLK, 0 over 55.6 ps
   eco SRAM clock skew after: 50.1 ps late at slow, 32.2 ps early at fast, 17 pins
   eco clock_slew: 9550 clock pins, worst 60.6 ps at u_stream_in/u_roi_fill/gen_entry[37].stored_offset[0]$_DFF_P_/CLK, 2 nets over 55.0 ps

The final stage followed, and ``make signoff``'s sign-off run ended
``SIGNOFF FAIL`` (18 passed; failed: gatesim, equiv, rtl, structure,
crossings, power, ir, parasitics, slack, clocks):

- DRC (3 of 3, 62 of the die's 306 windows), LVS (7 of 7), routing (6 of
  6; "nets with a non-default rule were held to the LEF's spacing, not to
  that rule's"), electrical (19 of 19), placement, grid, macros and
  corners passed.
- Every check that reads the final netlist stopped in yosys: "Cannot add
  cell ``\u_stream_in/u_roi_fill/busy_busy_repair`` because a signal with
  the same name was already created". The busy repair named each new net
  as its cell, which the database allows and a netlist does not, and the
  parasitics check found the seven nets without parasitics for the same
  reason. Since e42b371 the nets end in ``_y``.
- Setup was met by 10.6 ps at SS (the run's figures, written to the
  clone's ``runs/signoff.csv`` and not taken into the repository, whose
  file keeps release 1.0's). The cell area was 10,700.5 um2.
- Hold at FF missed by 5.0 ps on 2 endpoints in every mode, the worst the
  scan input of ``gen_lane[7].u_lane/u_vrf/gen_entry[4].value[4]`` from
  ``u_lsu/u_load_rotate/hold_words[147]``, through six hold buffers, with
  the capture clock 121 ps later than the launch clock. The round had
  repaired hold to 5 ps on its estimate. At e42b371 it repaired to 15 ps
  (attempt 9), and since 0e59eb4 it repairs to 5 ps again.
- Clock slew at TT missed by 0.57 ps (60.569 ps against 60) on 3 clock
  pins of ``gen_entry[37]`` of the fill. The round had listed that net
  (59.0 ps on the routed input) and one of the issue unit's (59.2 ps) as
  over its 55 ps threshold, and left both "as it is", because it looked
  their names up in the database, which escapes the brackets and
  slashes of flat names. Since d764644 it finds them by their names
  without escapes, and gives their BUFx12 drivers twice the drive
  (BUFx24) in the centre of their loads.

The views were written; their read-back and the project's scripts after
the sign-off run were stopped with ``make signoff`` when attempt 9 was
started.

Attempt 9 ran the round with all three changes. It found both clock
nets and gave their drivers twice the drive:

.. code-block:: text

   eco: clock net clknet_leaf_19_u_issue/stage_clk, 59.2 ps at typical: clkbuf_leaf_19_u_issue/stage_clk
        from BUFx12_ASAP7_75t_L at 137538 24030 to BUFx24_ASAP7_75t_L at 125928 23895
   [INFO RSZ-0046] Found 4823 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 156 hold buffers.
   eco: repair_timing -hold -hold_margin 15 took 886 s
   eco repaired fast: worst setup 359.6 ps, worst hold 15.0 ps
   eco: the legalizer moved 4023 of 4505 movable cells
   eco: 8936 nets changed, 17 routed nets ripped up
   [ERROR GRT-0116] Global routing finished with congestion.

The hold repair at 15 ps grew the cell area by 2.2%, and the incremental
global route could not place the changed nets. Why 4,505 cells were
movable, against 186 in attempt 8, was not looked into. The margin is 5
ps again since 0e59eb4, so the 2 endpoints of attempt 8 stay open, and
the names of the busy repair's nets and the two clock buffers have not
been through a route or a sign-off.


Not found and not run
---------------------

- A round at the current commit, with the busy repair's nets named apart
  from their cells, the two clock buffers doubled and hold at 5 ps: its
  route, the final stage and the sign-off. Attempt 8, the nearest, failed
  sign-off on the netlist names, on hold at FF (-5.0 ps, 2 endpoints) and
  on the clock slew at TT (60.569 ps).
- A repair of the 2 hold endpoints that does not grow the round: a hold
  margin between 5 and 15 ps, or buffers on those endpoints alone after
  the route.
- Why the router, in a new session, reads the clock nets' wires of a
  clean route as violations of their non-default rule.
- The routed timing of a round with the rule taken off, beyond attempt
  8's: whether the clock nets that the steps rerouted at the layers' own
  spacing changed the clock arrivals.

