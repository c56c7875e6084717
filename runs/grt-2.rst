Rebuild to global route with the clock on M5 to M7
==================================================

A rebuild from synthesis in a separate checkout, at commit e90afe5 with the
constraints of e488b37, on 8 threads: buffered ``scan_out`` ports, the test
inputs out of the flow's repair and ``rst_n`` without an input delay. Global
routing restricted the clock nets to M5 to M7 by a trial line in the global
route hook (``set_routing_layers -clock M5-M7``), because the routed tree of
``route-1`` was 40% slower than the tree as built.

Clock tree
----------

The first attempt stopped in the clock tree hook:

.. code-block:: text

   [INFO CTS-0207]  Dummy loads inserted 49
   Error: cts.tcl, 90 invalid command name "NULL"
       "$net getITerms"

The tree builder inserted 66 dummy loads this time, buffers whose outputs
float, and the walk of the register tree followed them. The walk now
skips them (commit 7be4938). The tree then met setup at SS (+0.18 ps) and
hold at FF (+9.07 ps) with 3,713 hold buffers, close to ``cts-2``.

The CI flow through placement passed on this build: the floorplan check and
its cases, the early sign-off run, and the scan shift of the placed
netlist with the new buffers.

Global route
------------

With the clock held to M5 to M7, global routing did not converge. After
more than 94 extra iterations in about 30 minutes it still reported overflow, and
it dropped the clock's non-default rule on lane register-file nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: gen_lane\[6\].u_lane/u_vrf/gen_entry\[0\].entry_clk

The run was stopped. The clock's leaf nets have one horizontal layer (M6)
among the three, and M6 also carries the power straps, so every leaf net
of a lane column crowds it. The trial line was not kept. The routed clock
latency must be met another way: a tree built against the routed layers'
resistance, or a non-default rule of double width on the trunk and upper
levels only.
