Clock tree: balancing by branch, and the wire it is estimated on
================================================================

The runs below start from the placement of this session's first clean
build (commit 8890156 with the per-lane stall copies, outline then 331.56 um
wide) and go through the clock tree stage and global routing without
repair, on 3 or 4 threads each. The last row is the clock tree stage of the
closure build at commit fa34833, on the outline held at its RTL freeze
width. Arrivals are the mean of early and late (the derates are
symmetric) from ``make targets``, with the global route parasitics that the
route stage now writes (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``).

Cause
-----

The tree builder treats the 426 clock gates as macro sinks and clusters
them up to four on one leaf buffer within 168 um:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 426
   [INFO CTS-0101]  Average sink wire length 314.89 um

The gates' own clock pins then arrive between 261 and 416 ps at SS, and the
flip-flops between 390 and 503 ps (113 ps of spread) with placement
parasitics. The earliest branches are the MAC accumulator gates of lanes 0
to 2 and the load-store data gates, the latest the register-file entries of
lanes 3, 9 and 10. The gated branches are small (8 flip-flops for a
register-file entry, split by the builder over two leaf buffers), so the
spread is set by the gates' arrivals, not inside the branches.

Fix
---

``flow/clock_tree_balance.tcl`` runs at the start of the clock tree hook.
Each branch (a clock gate with its flip-flops, or the ungated flip-flops of
one net of the register tree) more than 8 ps before the 85th percentile of
the branches' mean arrivals gets a ``BUFx4`` in front of it, one a round,
until no branch is early. The target is fixed in the first round. An
earlier version took the percentile anew in every round, and the target
rose with the buffers (1,656 buffers, latest flip-flop 47 ps later).

Clock wire estimate
-------------------

The tree was built with the clock wire on M5 (19 ohm/um). The platform's
own clock estimate (51 ohm/um) is correlated with routed designs, so it was
tried against M5 with everything else equal. It came out worse at global
route, and M5 stays.

Holding the clock to M4 to M7 at global route had no effect: the
platform's global route setup already routes clock nets on M4 to M7, and
the congestion report was identical to the cell. A variant with the upper
tree nets on a rule of double width and spacing was stopped unmeasured, to
free the cores for the closure build.

Figures
-------

========================= ======== ========= ========= ========= ==========
Run                       parasit. skew SS   skew FF   insertion SRAM skew
                                   (ps)      (ps)      SS (ps)   SS (ps)
========================= ======== ========= ========= ========= ==========
route-1 tree              routed   263.7     193.2     646.2     167.0
no balancing              place    113.2               503.2
balancing, M5 (XA)        place    46.2      31.0      503.2     40.8
balancing, M5 (XA)        grt      145.7     115.3     631.9     59.2
balancing, platform (XB)  grt      209.0     156.6     726.5     42.7
closure build, fa34833    place    53.0      48.4      506.4     44.6
========================= ======== ========= ========= ========= ==========

The budgets are 100 ps of skew, 550 ps of insertion and 60 ps of SRAM skew,
with routed parasitics. At global route the balanced tree still misses the
skew and the insertion budget. The latest branches there are the
register-file entries of lanes 4 to 6 and the tile lookup registers of
``roi_fill``, up to 100 ps later than their placement estimate, so routing
lengthens the branches unevenly.

The clock tree stage of the closure build added 502 balancing buffers and
3,324 hold buffers and ended with hold at +13.9 ps (SS) and +8.6 ps (FF) and
setup at -1.0 ps with placement parasitics. XA took 3,069 hold buffers and
XB 3,887, against 3,779 in route-1.

Failed attempt
--------------

Balancing once more on the global routes, ahead of the route stage's
repair, stopped the tool twice inside ``insert_buffer`` with a
floating-point exception, in the legalizer's check of the new buffer's
place:

.. code-block:: text

   clock balance: round 1, 481 branches from 520.7 to 673.0 ps, target 608.0 ps
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

It is the same function in which ``repair_tie_fanout`` stopped on the
routed database in ``eco-1``. The same pass runs without fault in the clock
tree stage. The global route step is not changed, so the closure build has
no second balancing.

Not done
--------

The closure build was not taken past the clock tree in this session, so
no routed figure of the balanced tree exists yet, and neither the rule of
double width nor a tree built against global routes was measured.
