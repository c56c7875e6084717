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
on 2 threads. The table's cases ran at commit 27525a2 with the held-wire
comparison of the next commit, one attempt of up to 10 router passes.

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
- At commit c479881 (attempts of 5, 5 and 12 passes) the 215-net case
  took three attempts and 208 s: 7 violations after the first (2 held
  nets at them, ripped up), 4 after the second with no held net at them,
  and 0 after the seventh pass of the third; the 214 held nets left kept
  their wires. The case of one pass a session ran as before.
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

The ECO on the routed database (runs ``eco1-routed-1`` and ``eco1-routed-2``)
------------------------------------------------------------------------------

The ECO script ran on a copy of the clean rebuild's ``5_3_fillcell.odb``
(every net routed, before release 1.0's repair round), with the global
route stage's SDC and SPEF, from a copy of ``eco/`` in which only the
flow's constraints were timed. Beside it ran the rebuild's repair round on
14 threads; the trial ran at a lower priority, killed first if memory
ran out.

``eco1-routed-1`` (commit fa599aa, 6 threads, one attempt of up to 10
router passes). The placement and repair repeated ``eco1-grt`` line for
line; 79 nets changed, 35 of which had wires. The route session held
78,800 nets as 1,832,015 special-wire shapes and 6 nets without wires.

=========================== ========== ============ ===========
Step                        Elapsed    Violations   Memory peak
=========================== ========== ============ ===========
pin access                  1 min 15 s              4.9 GB
pass 0                      1 min 2 s  265          5.2 GB
pass 1                      2 min 33 s 38           5.6 GB
pass 2                      20 s       16
pass 3 (guide tiles)        8 s        8
pass 4 (guide tiles)        4 s        8
pass 5 (stubborn tiles)     5 min 51 s 2            11.6 GB
pass 6 (guide tiles)        10 s       2
pass 7 (stubborn tiles)     1 min 13 s 2
=========================== ========== ============ ===========

The first pass opened every window of the die but routed only the 79 nets,
in about a minute. The router then stalled at 2 violations, and its
stubborn-tile passes cost 6 minutes and 6 GB more than the others. The
run was stopped by hand during pass 8, because the repair round's router
beside it was growing and 3 GB of memory were left. Its violations were not
read, since the router writes its report at the end.

Since commit c479881 an attempt ends after 5 passes; the held nets at the
violations left are ripped up and routed again in the next attempt, and
the last of three attempts has 12 passes.

``eco1-routed-2`` (commit c479881, 4 threads, attempts of 5, 5 and 12
passes) began as ``eco1-routed-1`` did: the same 79 nets and held shapes,
pin access in 3 min 58 s and pass 0 in 3 min 30 s beside the round's
router, with the same 265 violations. During pass 1 the free memory fell
under 2.5 GB as the round's router grew past 30 GB, and a watchdog
stopped the trial, as it was set to. The attempts after the first have
not run at full size.

Not run here: a full-size route to the end under the attempts of commit
c479881, and with it every figure of the routed ECO (wires, rerouted nets,
extraction and timing after). They wait for release 1.0's final database,
on which ``make eco1`` runs them.
