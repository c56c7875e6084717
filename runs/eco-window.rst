The repair round's detailed route: window, then incremental steps
=================================================================

Why
---

The repair round (``flow/eco.tcl``) adds and resizes a few hundred cells
on the routed database, rips up the nets that changed and routes again.
Given the whole die, the detailed router's own schedule rips up and
reroutes every net in its first passes, not only the ripped ones: in
``eco-6`` the round's route took 3 hours 9 minutes on 14 threads, more
than the route stage's 2 hours 18 minutes in ``route-6``. On this
machine release 1.0.1's route stage took 5 h 54 min (``route-7``), so a
round over the whole die would not end inside one working session.

How the round routes now
------------------------

Since commit d4bff15, ``flow/eco_route.tcl`` runs the router step by
step (``detailed_route -single_step_dr``, then ``drt::step_dr``) with
``ECO_ROUTE_INCREMENTAL=1``, the Makefile's default. Routed nets with a
non-default rule lose it for the incremental route and get it back
before the database is written. The first step uses
the rip-up mode INCR: it routes only the nets without wires, along their
guides, and keeps every other wire. Each later step reroutes only the
nets at the markers left (mode DRC), over windows shifted by one routing
cell at a time, with a marker cost that doubles every seven steps, until
no marker is left; 43 steps at most. An incremental route that leaves
violations stops the attempt, and the round's next attempt runs the
router's own schedule over the whole die (``ECO_ROUTE_INCREMENTAL=0``).

What was run on gcd
-------------------

The method was tried on the flow's example design ``gcd`` (ASAP7, 431
routed nets) on one thread with ``make eco-window-trial``, which builds
gcd to its global route with the stock flow, routes it in detail, adds 6
buffers as the round adds them (12 nets changed, 6 of them routed and
ripped up), runs ``flow/eco_route.tcl`` in each mode, and compares the
markers of ``drt::check_drc`` on each output with those on the routed
database before the change.

At commit d4bff15 (run ``eco-incr-gcd``):

.. code-block:: text

   eco_route: step 0 (7 0 3 8 0 32 0.8 3 1): 19 violations
   eco_route: step 1 (7 0 8 8 32 32 0.8 0 0): 0 violations
   eco_route: 0 violations left by detailed_route
   eco_route: 431 nets routed in the input have wires
   eco-window-trial: 5 markers before the change, 5 after the round's route, 0 new
   eco_route: 0 violations left by detailed_route
   eco_route: 431 nets routed in the input have wires
   eco-window-trial: 5 markers before the change, 5 after the round's route, 0 new

The first four lines are the incremental route, the last three the
router's own schedule. In a one-off session on the same repaired gcd, the
INCR step changed the wires of 4 of the 399 nets routed in its input, and
a first step in mode ALL those of 205.

Since commit bb947fd the incremental route takes the clock tree's
non-default rule off the routed nets that carry it for the route (``eco-7``,
attempt 7). At bb947fd, where both modes took it off, the trial failed:
the incremental route left 15 violations after the INCR step and 0 after
the next, with 0 new markers, but the router's own schedule, which ended
with 0 violations, gave 4 new markers of the rule check (end-of-line
keep-out and metal spacing on M2 at net ``_011_``). Since then only the
incremental route takes the rule off, and the trial passed (run
``eco-ndr-gcd``):

.. code-block:: text

   eco_route: 2 routed nets with a non-default rule lose it for the route
   eco_route: step 0 (7 0 3 8 0 32 0.8 3 1): 15 violations
   eco_route: step 1 (7 0 8 8 32 32 0.8 0 0): 0 violations
   eco_route: 0 violations left by detailed_route
   eco_route: 431 nets routed in the input have wires
   eco-window-trial: 5 markers before the change, 5 after the round's route, 0 new
   eco_route: 0 routed nets with a non-default rule lose it for the route
   eco_route: 0 violations left by detailed_route
   eco_route: 431 nets routed in the input have wires
   eco-window-trial: 5 markers before the change, 5 after the round's route, 0 new

The comparison (``scripts/eco_window/compare.py``) fails on a new marker
and on a marker that does not parse (``make eco-window-cases``).

The detailed route in parts (run ``route-parts-gcd``)
-----------------------------------------------------

Since commit 2fa4677 the route stage runs the detailed route in sessions
that each write a database (``flow/route_part.tcl``), four since
commit 25e744d: the flow's route stopped after its pass 0
(``DETAILED_ROUTE_END_ITERATION`` = 0), a part with pass 1 (rip-up mode
ALL, window offset -2), a part with pass 2 (ALL, offset -5), and a part
with the rule-check steps of the incremental route until no marker is
left. A stopped session then loses one part, not the whole route. ``make
route-parts-trial`` runs the parts on gcd's global route from ``make
eco-window-trial`` and compares the router's rule check of the result
with that of gcd routed in one session. With four parts, on one thread:

.. code-block:: text

   route-parts-trial: the first part ran 1 passes
   route_part: step 0 (7 0 3 8 0 32 0.8 3 1): 49 violations, 25 s
   route_part: step 1 (7 -2 3 8 8 32 0.8 1 1): 12 violations, 42 s
   route_part: 12 violations after 2 steps
   route_part: step 0 (7 0 3 8 0 32 0.8 3 1): 16 violations, 24 s
   route_part: step 1 (7 -5 3 8 8 32 0.8 1 1): 5 violations, 43 s
   route_part: 5 violations after 2 steps
   route_part: step 0 (7 0 3 8 0 32 0.8 3 1): 9 violations, 21 s
   route_part: step 1 (7 0 8 8 32 32 0.8 0 0): 0 violations, 22 s
   route_part: 0 violations after 2 steps
   eco-window-trial: 5 markers before the change, 1 after the round's route, 0 new

The flow's pass 0 left 63 violations. A first step at offset -2 in a new
session stopped the router in ``initDR_mergeBoundaryPin`` (an index past
the end of a vector), so each part begins with a step at offset 0 in
rip-up mode INCR, which reroutes no net and finds the markers of the
wires that it reads. It finds more than the part before it left (49
against 63, 16 against 12, 9 against 5), as the repair round's route did
on reading back a routed database (``eco-7``, attempt 6). The
comparison's wording is the window trial's: "after the round's route"
there means after the last part. With three parts (pass 2 and the
rule-check steps in one session, commit 2fa4677) the trial also ended
with 0 violations and no new marker. A session that began with a DRC step
instead, on gcd's database after an ALL pass with 30 violations, reported
0 violations after each of three DRC steps, while the router's rule
check of its output found 22 markers (21 new): the DRC steps of a new
session start from the markers that an earlier step of the same session
found, so the last part needs the INCR step before them. A session that
began with an ALL pass at offset 0 went from 63 to 57 violations, and on
to 30 after an ALL pass at offset -5.

At full size the INCR step is not cheap: in ``route-8`` it took about 20
minutes for the first 30% of the die, with CI beside it, against 48
minutes for the whole of pass 0, since it checks every window.

The hold repair on the routed database (run ``hold-eco-gcd``)
-------------------------------------------------------------

Since commit 2fa4677 a stage after the repair round (``flow/hold_eco.tcl``)
times the round's routed output on its extraction, puts one buffer in
front of each endpoint under 2 ps of hold slack at FF at the endpoint's
cell, legalizes the new buffers alone, rips up the nets that they change
and routes them with the round's incremental route; the make runs it up
to three times. ``make hold-eco-trial`` runs it once on the window
trial's routed gcd with a target of 40 ps, above gcd's own slack, and
without the setup floor, since gcd misses setup at SS on its own clock.
At commit 2fa4677:

.. code-block:: text

   hold_eco before fast: worst setup -264.8 ps, worst hold 28.6 ps
   hold_eco: 19 endpoints under 40 ps at FF, 19 buffers, 0 left
   hold_eco: 38 nets changed, 19 routed nets ripped up
   hold_eco after fast: worst setup -265.5 ps, worst hold 40.4 ps
   hold_eco: 0 endpoints under 0 ps and 0 under 40 ps at FF left
   eco-window-trial: 5 markers before the change, 5 after the round's route, 0 new

With the setup floor of 30 ps the trial added no buffer and failed, as it
must (every endpoint of gcd is under the floor at SS). The stage has not
run at full size.

The window that came before (run ``eco-window-gcd``)
----------------------------------------------------

From commit a1f2b48 to commit 1ce9628 the round's route worked in a
window (``ECO_ROUTE_WINDOW``): the ripped nets and every routed net near a
changed cell or a ripped net's pin went to the router, and the other nets
were held as fixed special nets for the run. On gcd it ended with 0
violations at margins of 0.3 and 2 um (57 and 63 s of router time, 151
and 5 nets held), with the same 5 markers as before the change; with
every unchanged net held, the router stalled at 5 violations, and without
a separate pin access it stopped in ``dbITerm::setAccessPoint``. At full
size the window did not shorten the first pass (``eco-7``, attempts 3 to
5), and it was replaced by the incremental steps.

Not run
-------

- ``drt::check_drc`` reads the router's rules, not the sign-off deck.
  The sign-off DRC passed on one incremental round's output at full size
  (``eco-7``, attempt 8).
- On gcd the timings say nothing of the gain at full size, since its
  whole die is one or two router windows.
