Stall broadcast: one copy of the stall register in every lane
=============================================================

``signoff-1`` failed setup at SS by 61.6 ps on 28 endpoints, every one of
them a clock-gate enable or register-file write enable in the lanes:

.. code-block:: text

   fail setup/func/SS: -0.061596 ns (at least 0), u_issue/stall$_SDFF_PP0_/QN to
        gen_lane[15].u_lane/u_vrf/gen_entry[4].u_clock_gate/u_icg/ENA; 28 of 19931 endpoints miss

Cause
-----

One register in ``issue`` held the stall, and its buffer tree reached all
sixteen lanes across the 328 um core. Routed, the tree's slews were 228 to
351 ps. A clock-gate enable also loses the insertion of its own branch,
since the gate's clock pin arrives before the flip-flops behind it, so the
far lanes' enables were the worst endpoints. Global routing had met them by
0.03 ps, which left no margin for detailed routing.

Fix
---

Commit 8890156 gives every lane its own stall register (``stall_copy``),
loaded from the same next-stall logic in ``issue`` (``stall_request``) and
kept apart from its neighbours by a ``keep`` attribute. Each lane masks its
own register-file write requests with its copy. The broadcast now carries
the next stall one cycle earlier, and each copy drives only its own lane.
An assertion in ``vdsp`` compares all sixteen copies with the stall of
``issue`` at every falling clock edge after reset. It fired on a trial copy
that ignored the requests of the upper lanes, and passes on every bench run.

Results
-------

The copies' D inputs are the new endpoints of the broadcast. Their worst
paths, with the parasitics of each stage:

============================ =========== =============== ===============
Run                          parasitics  worst stall     endpoint
                                         endpoint (ps)
============================ =========== =============== ===============
``signoff-1``                extracted   -61.6           lane 15 VRF gate
``cts-3`` (XA)               global      -32.2           stall copy
                             route
``route-2``                  global      -15.4           lane 14 copy
                             route
``route-3``                  global      met, worst      gather arbiter
                             route       path +15.4
============================ =========== =============== ===============

In ``cts-3`` threshold-voltage swaps alone took the copies' paths from
-32.2 to +3.8 ps, with 17 cells changed. In the global route of
``route-2`` the worst copy (lane 14) was the eleventh worst endpoint of the
design; the worst were the gather arbiter's rows, which the conflict stall
also feeds (see ``route-2``).

In ``route-3``, with setup repaired to a margin of 30 ps at global route,
no endpoint of the design is under zero at SS in a session with the slow
corner alone, the copies included; the worst endpoint is the gather
arbiter at +15.4 ps. The copies have not been judged on a routed layout
yet.
