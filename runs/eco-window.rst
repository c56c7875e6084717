The repair round's detailed route in a window
=============================================

Why
---

The repair round (``flow/eco.tcl``) adds and resizes a few hundred cells
on the routed database, rips up the nets on them and routes again. Given
the whole die, the detailed router opens every window in its first pass
and reroutes the nets that it finds there, not only the ripped ones: in
``eco-6`` the round's route took 3 hours 9 minutes on 14 threads, more
than the route stage's 2 hours 18 minutes in ``route-6``. On this
machine release 1.0.1's route stage took longer still (``route-7``), so a
round over the whole die would not end inside one working session.

Since commit a1f2b48, ``flow/eco_route.tcl`` gives the router a window
(``ECO_ROUTE_WINDOW``, a margin of 2 um by default at that commit; the
rule below was narrowed since, see ``eco-7``): the ripped nets, and
every routed net with a guide that meets a changed cell's outline or a
ripped net's guide, each grown by the margin. Every other routed net is
marked special for the run, without its guides, so that the router keeps
its wires as fixed shapes, and is made a signal net again before the
database is written. Pin access runs first, on its own. A windowed
attempt that leaves violations is followed by one over the whole die.
Release 1.1's ECO (``eco1-route-trial``) held every net outside its
change as special wires written through a DEF; the window keeps the nets
around the change free, so that the router can move them.

What was run (run ``eco-window-gcd``)
-------------------------------------

The method was tried on the flow's example design ``gcd`` (ASAP7, 431
routed nets) on one thread, first in one-off sessions and then as ``make
eco-window-trial`` at commit a1f2b48, which builds gcd to its global route
with the stock flow, routes it in detail, adds 6 buffers as the round
adds them (12 nets changed, 6 of them routed and ripped up), runs
``flow/eco_route.tcl`` at margins of 0.3 and 2 um, and compares the
markers of ``drt::check_drc`` on each output with those on the routed
database before the change.

=========================================== ========= ========== ===============================
Route of the changed database               Router    Violations Note
=========================================== ========= ========== ===============================
one-off sessions, an earlier build of gcd:
whole die (the round until now)             87 s      0          full route: 135 s
every unchanged net held                    1,359 s   23         passes stalled at 5
guides of unchanged nets removed            1,396 s   23
``make eco-window-trial``:
window, margin 0.3 um                       57 s      0          151 nets held, 248 free
window, margin 2 um                         63 s      0          5 nets held, 394 free
=========================================== ========= ========== ===============================

The router's times are its own (``DRT-0267``); the trial's full route of
gcd took 105 s.

- Windowed at either margin, the router ended with 0 violations, every
  net routed before the change had wires again, and ``drt::check_drc``
  gave the same 5 markers (a corner spacing on M2 and a metal spacing and
  three end-of-line keep-outs on M3, at nets that the change does not
  touch) as on the routed database before it: ``eco-window-trial: 5
  markers before the change, 5 after the windowed route, 0 new``.
- With every unchanged net held, the router could not move the wires
  beside the new buffers, and stalled at 5 violations (metal spacing on
  M1, a short on M2). That is why the window keeps the nets around the
  change free.
- Without a separate pin access, the router stopped with a segmentation
  fault in ``dbITerm::setAccessPoint`` while writing the access points
  back, and so did ``pin_access`` once the held nets were marked. Run
  before the marking, ``pin_access`` served the route (``-no_pin_access``).
- The comparison (``scripts/eco_window/compare.py``) fails on a new
  marker and on a marker that does not parse (``make
  eco-window-cases``).

Not run
-------

- The window on the block itself, as written here. On gcd the timings
  say nothing of the gain, since its whole die is one or two router
  windows. At full size it freed 66,073 of 76,840 routed nets, and the
  window was then narrowed twice (``eco-7``), with the gcd trial repeated
  each time.
- ``drt::check_drc`` reads the router's rules, not the sign-off deck. The
  sign-off DRC of a windowed round's output has not run.
