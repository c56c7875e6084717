Release 1.1's route sessions on routed databases
================================================

The first trial of release 1.1's ECO (``eco1-trial``) routed the changed nets with the
detailed router on the whole database. Its first pass opened every window
of the die, and the router stopped twice on pins of nets that the change
does not touch. The ECO now routes in sessions of its own
(``eco/eco1_route.tcl``, driven by ``route_in_sessions`` in
``eco/eco1_wires.tcl``): each session reads the placed DEF, makes every net
that keeps its wires a special net whose shapes are special wires, routes
the named nets globally and in detail, and writes their wires as the
opcodes of the wire codec. The ECO's own session encodes those wires into
its database and reads them back. A held net at a violation that the
router leaves is ripped up and routed again with the named nets in a new
session, in up to three attempts. Every held net's wires are compared,
as text, before and after.

``make eco1-route-trial`` runs the same sessions on any routed database:
it rips up an even spread of ``ECO1_TRIAL_NETS`` routed nets (every k-th
by name) and routes them again with every other wire held.

gcd, the flow's example design (run ``eco1-route-gcd``)
--------------------------------------------------------

The input was the flow's own build of its example design ``gcd`` on the
ASAP7 platform (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk``, 431 routed nets),
at commit 27525a2 with the held-wire comparison of the next commit, on 2
threads.

.. list-table::
   :header-rows: 1

   * - Case
     - Attempts
     - Time
     - Violations left
     - Held nets
   * - 10 nets ripped up
     - 1
     - 7 s
     - 0
     - 421, unchanged
   * - 215 nets ripped up
     - 1
     - 98 s
     - 0
     - 216, unchanged
   * - 215 nets, one router pass a session (``ECO1_TRIAL_ITERATIONS=1``)
     - 3, then stopped
     - about 1 min
     - 1
     - 6 and then 3 ripped up at violations

- With 10 nets, the router's first pass left 1 violation and the second
  none. With 215, its passes left 82, 15, 16, 8, 7, 7 and 0.
- The encoded wires of every routed net read back as the session wrote
  them, and the DEF of each routed copy gave every held net the entry that
  it had in the placed DEF (431 and 226 nets, compared by a one-off script
  outside the repository).
- The case of one pass a session checks the retries and the stop: 15
  violations in the first attempt (6 held nets named, ripped up), 9 in the
  second (3 more), 1 short on M2 between two routed nets in the third, and
  the trial stopped with ``1 violations left in attempt 3``.
- The comparison of held wires was seen to fail once: a one-off session
  that destroyed a held net's wires after the encoding stopped with ``1
  held nets lost or changed their wires: _100_``.
- ``make eco1-wires-cases`` (in CI) writes, encodes and reads back the wires
  of a small DEF with a path extension, a technology via, a block via, a
  patch and a non-default rule, and sees five bad inputs refused.

The whole ECO on the global-routed database (run ``eco1-grt``)
---------------------------------------------------------------

The ECO script of commit c82b69b ran on a copy of the clean rebuild's
``5_1_grt.odb`` (release 1.0's stages at commit 7b2b47c; global route and
its hold leftovers, no detailed wires), with that stage's SDC and SPEF, to
run every step after the route once at full size. It ran from a copy of
``eco/`` with two edits, because the input has no detailed wires: only the
flow's constraints were timed (not the three sign-off modes), and the
check that every net of two pins has wires after the route was left out.
It ran on 4 threads at a lower priority beside the rebuild's detailed
route on 14, and took 14 minutes.

.. code-block:: text

   eco1: 44 new cells legalized, the farthest moved 1.46 um
   eco1 nets changed: 79, 0 of them had wires
   eco1_route: 0 nets held, 0 shapes made special wires, and 78806 nets without wires held
   eco1_route: 79 nets to route
   eco1_route: global route took 2 s
   eco1_route: detailed route took 626 s
   eco1_route: 0 violations left by detailed_route
   eco1 route: wires of 79 nets encoded and read back as routed, 0 block vias made
   eco1 route: attempt 1, 632 s in all, 79 nets routed, pin access 00:05:59 in the last attempt
   eco1 route pass 0th: 83 violations after, 00:00:38 elapsed
   eco1 route pass 1st: 3 violations after, 00:02:47 elapsed
   eco1 route pass 2nd: 8 violations after, 00:00:03 elapsed
   eco1 route pass 3rd: 1 violations after, 00:00:00 elapsed
   eco1 route pass 4th: 0 violations after, 00:00:38 elapsed
   eco1 cells moved: 0 of 82321 start cells other than fillers, 0 removed
   eco1 nets rerouted: 79 of 78885 nets differ from the input's
   eco1: GDS took 8 s
   eco1 cells added: 44, of which 4 registers

- The first attempt of this trial, before commit c82b69b, held only the
  nets with wires, so the route session's global router took all 78,885
  nets of the wireless input (135 s) and its detailed router would have
  routed the whole die; it was stopped. Since then a net that the list
  leaves out is held whether or not it has wires.
- Pin access took 6 of the route's 10.5 minutes, beside the rebuild's
  router; the first pass, over the die, took 38 s.
- Extraction, the output's views and comparison (``eco1_finish.tcl``), the
  GDS through the flow's ``do-gds`` and the timing sessions before and
  after ran and gave their lines. Their figures describe a database
  without detailed wires (extraction saw 19,327 wires), so the timing
  after (-24.6 ps hold at SS) is not a figure of the ECO.

Not run here: the ECO on a database with every net routed, where the held
nets' wires are special wires.
