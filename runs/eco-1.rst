First repair round on the routed database
=========================================

``make eco`` (``flow/eco.tcl``) on a copy of the routed database of
``route-1``, on 4 threads. The stage is not part of ``make final`` yet. The
round reads both corners, extracts the routed parasitics, repairs slew,
setup and hold with every unchanged cell locked, rips up the nets whose
cells changed and routes them again. It was stopped in detailed routing,
three times, so it has no routed result.

Repair
------

Up to detailed routing the round takes about 10 minutes. With the changed
nets estimated from their global routes and every other net on its
extracted parasitics, the repair closes timing:

============================== ============ =====================
Figure                         before       after repair, estimate
============================== ============ =====================
setup, SS (ps)                 -61.6        +0.3
hold, FF (ps)                  -9.3         +5.0
setup endpoints missing        207          0
hold endpoints missing         23           0
pins over the slew limit, SS   426          58
============================== ============ =====================

The flow's own report of the routed database counts 207 setup endpoints
under zero at SS, with its own uncertainty setting. Sign-off counts 28. The
repair inserted 100 buffers for slew, 13 for setup and 83 for hold, and
resized 38 cells. 77,898 cells stayed locked, and 1,705 routed nets were
ripped up.

Of the 58 slew misses left, ten are the pins of one tie-high net, which a
single tie cell in ``issue`` drives to 19 loads across lanes 6 to 15, and
47 are the scan-enable pins of lane 14 behind one buffer with 73 loads.
``repair_tie_fanout`` on the tie net stopped the tool with a floating-point
exception (``dpl::Opendp::pointOffMacro``), so the round leaves it alone.

Detailed route
--------------

The router works through every window of the die in its first pass, not
only around the 2,132 unrouted nets. On 4 threads it passed 18 GB without
finishing a tenth of that pass within 10 minutes, in a plain
``detailed_route`` and again with incremental rip-up, and the round was
stopped. A full pass costs about as much as the route stage itself (2 hours
40 minutes on 14 threads, 33 GB).

Next
----

Either the round runs on the flow's full thread count, or the repair moves
into the global route stage with the clock tree's routed latency, and the
tie and scan-enable nets are split before routing.
