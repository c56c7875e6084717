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

Not run here: a trial at the size of ``vdsp``.
