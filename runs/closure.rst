Closure of the sign-off misses, class by class
===============================================

``signoff-1`` (layout of commit 87ecfff) ended ``SIGNOFF FAIL`` on slack,
clocks and electrical. Its misses fall into the classes below, worked in
the order of cause, since the clock tree drives most of the others. Each
class names its record. The first table gives the global route of
``route-3`` (commit f309423), and the tables after it the routed
sign-off runs ``signoff-3`` and ``signoff-4``.

=== ======================= ============================ ============================ ===============================
#   Class                   ``signoff-1``, routed        ``route-3``, global route    Record
=== ======================= ============================ ============================ ===============================
1   clock tree              skew 263.7 ps, insertion     skew 196.0 ps, insertion     ``cts-3``, ``route-2``,
                            646.2 ps, SRAM skew 167.0 ps 709.1 ps, SRAM skew 54.2 ps  ``route-3``
                            at SS                        at SS
2   setup, stall broadcast  -61.6 ps, 28 endpoints       +15.4 ps, 0 endpoints        ``stall-copies``, ``route-3``
3   hold at FF              -9.3 ps, 23 scan links       +1.9 ps, 0 endpoints         ``route-2``, ``route-3``
4   signal slew and fanout  426 pins over 320 ps at SS   not measured at global       below
                                                         route
5   port buffers            16 ``scan_out`` unbuffered   buffered by stitching        below
6   flow against sign-off   207 endpoints against 28     same 38 endpoints            ``route-2``, ``route-3``
                                                         (``route-2``), same worst
                                                         path (``route-3``)
7   routed repair round     stopped in detailed route    not reached                  ``eco-1``, ``route-2``
                            (``eco-1``)
=== ======================= ============================ ============================ ===============================

The final database of the repair round with rerouting (``eco-3``) was
signed off in ``signoff-3`` (commit 2632084), which ended ``SIGNOFF OPEN``:

=== ======================= =================================================== ==========
#   Class                   ``signoff-3``, routed                                State
=== ======================= =================================================== ==========
1   clock tree              skew 202.6 ps, insertion 689.0 ps, SRAM skew        open
                            60.3 ps at SS (``make targets``)
2   setup, stall broadcast  +0.5 ps at SS, 0 endpoints                          closed
3   hold                    +5.0 ps at FF, +11.8 ps at TT                        closed
4   signal slew and fanout  12 pins over 320 ps at SS, worst 393 ps              open
5   port buffers            passed                                              closed
6   flow against sign-off   the round's session read +0.5 ps, as sign-off did   closed
7   routed repair round     ran to the end with rerouting (``eco-3``)           closed
8   port registers          32.5 to 53.4 ps against 55.6 ps                     closed
=== ======================= =================================================== ==========

The clean build's final database (``route-4`` and its repair round
``eco-6``) was signed off in ``signoff-4`` (commit 36423bc), which ended
``SIGNOFF PASS``:

=== ======================= =================================================== ==========
#   Class                   ``signoff-4``, routed                                State
=== ======================= =================================================== ==========
1   clock tree              skew 202.4 ps, insertion 689.0 ps at SS, SRAM skew  skew and
                            28.3 ps at SS and 25.8 ps at FF (``make targets``)  insertion
                                                                                open
2   setup, stall broadcast  +3.3 ps at SS, 0 endpoints                          closed
3   hold                    +0.9 ps at FF, +8.9 ps at TT, +10.7 ps at SS         closed
4   signal slew and fanout  0 pins over the limit at every corner               closed
5   port buffers            passed                                              closed
6   flow against sign-off   the round's session read +3.3 and +0.9 ps, as       closed
                            sign-off did
7   routed repair round     ran to the end in ``make signoff`` (``eco-6``)      closed
8   port registers          passed (worst 47.7 ps at SS from the mean in the    closed
                            round's session, against 55.6 ps)
=== ======================= =================================================== ==========

Class 8 came up in ``signoff-2``, where the output registers of the NoC
stream lay 66.6 ps (SS) and 73.7 ps (FF) after the mean clock arrival of
the port registers. They sat behind balancing buffers that the tree stage
had added towards the whole tree's target. The repair round now takes out
such a buffer when its port registers lie more than half the limit from
the mean and would lie nearer without it (four buffers in ``eco-3``).

1. Clock tree
-------------

Three attempts: the stock tree with the SRAMs hung on the register tree
(``cts-1``, ``cts-2``), the clock held to M5 to M7 at global route
(``grt-2``, which did not converge) and balancing by branch after the tree
is built (``cts-3``). Balancing took the skew with placement parasitics
from 113.2 to 53.0 ps, but routing lengthens the branches unevenly, and
with global route parasitics the skew is 196.0 ps and the insertion 709.1
ps at SS. The latest flip-flops sit behind balancing buffers with long
wires of their own (``route-2``). The rule of double width on the upper
levels, and a tree built against global routes, were not measured. The
class stays open in ``signoff/pending``.

The gated branches (426 clock gates, about 21 flip-flops each) are not
what keeps the skew up: the spread with placement parasitics is set by the
gates' own arrivals, which the balancing evens out (``cts-3``).

The SRAM clock skew (60.3 ps at SS in ``signoff-3`` against 60 ps) comes
from bank 3's clock buffer, whose tap the tree stage chose with placement
parasitics. The repair round now moves the buffer that sets the spread to
another ungated tap, judged on the routed parasitics: on the release
build's global route this narrowed the spread from 58.2 to 28.7 ps late at
SS (``sram-taps``). The round makes the move after its legalization,
because ahead of its repair the move stopped the incremental global router
(``route-4``). Routed in ``eco-6``, the move took the spread from 64.0 to
30.3 ps late at SS in the round's session, and ``make targets`` measured
28.3 ps at SS and 25.8 ps at FF on the final database (``signoff-4``).
The SRAM part of the class is closed; the skew and insertion of the
register tree stay open.

2. Setup on the stall broadcast
-------------------------------

Every lane keeps its own copy of the stall register (commit 8890156),
with a bench assertion that the copies agree. The copies' paths met setup
at global route in ``route-3``; the worst setup endpoint there is the gather
arbiter at +15.4 ps. See ``stall-copies``.

3. Hold at FF
-------------

The leftovers that the flow's hold repair gives up on (``RSZ-0064``) are
the gather arbiter's scan links, row 28 to row 25, whose capture clock
arrives late behind a long leaf wire and two balancing buffers
(``route-2``). ``make grt-hold`` buffers them after the global route stage,
-56.3 to +5.6 ps at FF in the flow's session, +1.9 ps in a session with
the fast corner alone (``route-3``). Chain order was not changed for these
links. The routed repair round carries the same loop for what routing
adds.

4. Signal slew and fanout
-------------------------

The fixes are in the flow since commit b8900b1: one tie cell for each tie
load, placed before placement (``flow/tie_fanout.tcl``), and slew and
capacitance repaired with 20% margin (``SLEW_MARGIN``, ``CAP_MARGIN``).
In ``route-2`` and ``route-3`` the repair at global route found 238 slew
violations and inserted 346 buffers in 214 nets, and the routed database
of ``route-3`` still had 86 pins over the limit (``signoff-2``). The
routed repair round (``eco-3``) repaired them all on its estimate and
left 12 on three nets (``signoff-3``). Two of those nets are driven by
buffers that the round had added on nets across lane columns. Such a
buffer joins no lane group, so the legalizer put it outside the columns,
32 and 40 um from where repair had judged it. A second repair round
(``eco-4``, commit f2d2272) legalized new cells near a column inside it
and repaired slew to 10% under the limit, but its detailed route did not
converge (6,567 violations after six passes) and was stopped. The
estimate itself is low as well: on ``eco-3``'s routed database the
extracted slew of the nets at 200 ps or more was 1.15 times the
global route's estimate in the median and up to 1.66 times
(``slew-estimate``). The round now keeps new cells near a column inside
it, estimates the nets that it changes with the signal layers' resistance
at 1.2 and capacitance at 1.5 times the platform's, under which no net
came out more than 15% over its estimate, and repairs slew to 10% under
the limit (commit 940be83). Routed in the clean build (``eco-6``), the
round left no pin over the limit at any corner, and sign-off agrees
(``signoff-4``).

5. Port buffers
---------------

Scan stitching puts a buffer at each ``scan_out`` since commit e90afe5;
the scan shift simulation of the placed netlist in CI passes through the
buffers. Sign-off's port check has not run on a new layout.

6. The flow's constraints against sign-off's
--------------------------------------------

With the global route parasitics of ``route-2``, the flow's SDC and
sign-off's functional and capture SDCs gave the same 38 setup endpoints
and the same worst path at SS; in ``route-3`` the flow's SDC and the
functional SDC gave the same worst path (+15.4 ps). The flow's constraints
therefore time what sign-off times. The flow's own session, with both
corners loaded and the changed nets estimated, read +0.1 ps where a
session with one corner read -24.8 ps in ``route-2``, and +7.0 against
+15.4 ps in ``route-3``; the difference is not explained. The setup
margin of 30 ps at global route covers it.

7. Repair on the routed database
--------------------------------

``flow/eco.tcl`` is the stage ``make route``, part of ``make signoff``.
It extracts the routed parasitics, swaps threshold flavours first and
writes the database without rerouting when swaps leave no violation;
otherwise it repairs slew, setup and hold with every unchanged cell
locked, rips up only the changed nets and routes them again. The detailed
router still works through every window of the die (``eco-1``), so the
stage is meant to need swaps only, which is why setup and hold are now
met at global route with margin. Its first run on a routed database
stopped the tool in a threshold swap (fixed in commit b2488ba), and its
second was cut off with the machine (``route-2``). ``eco-3`` ran it to
the end. Each round's detailed route costs as much as the route stage's,
because the router assigns tracks to every guide of the die again
(``eco-4``). ``eco-4``'s route did not converge because its second
attempt ran in the session of the first, which had stopped 70% into its
first pass with DRT-1231, and it kept that attempt's 6,556 violations to
the end; each attempt now runs in a session of its own
(``flow/eco_route.tcl``, commit 940be83).

In ``route-3`` the routed database read -32.6 ps of setup at SS on 5
endpoints, -5.5 ps of hold at FF on 12 endpoints and 86 slew pins, so
global route's margin did not leave the stage with swaps only. Two swaps
met setup, but ``repair_timing`` left the seven nets of the swapped cells
without wires, and the database written without rerouting was open
(``signoff-2``). The round now stops in that case unless it may reroute
(commit 2bb61dd). Its run with rerouting was killed out of memory (30 GB)
in the first pass of its detailed route, beside the sign-off run.
Port buffers (class 5) pass in ``signoff-2``.
The round's database also broke the router's rules and the DRC deck
throughout, because ``extract_parasitics`` had rewritten every wire of the
session that wrote it; the round now extracts in a session of its own
(``flow/extract.tcl``).
