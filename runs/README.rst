Runs
====

Each run that decided something has a record beside this table. Timing is
setup at SS in the functional mode, with ideal clocks and placement
parasitics until the clock tree is built. Hold before the clock tree is
shown for completeness only. Area is the standard-cell area without taps,
and the macros add 3,651.6 um2. Overflow is that of a global route of the
placed design. The runs before ``place-upright`` were made on an uncommitted
working tree, so their commit column is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `dr1-turned <dr1-trial-route.rst>`_
     -
     - detailed route, stopped in pin access (DRT-0073)
     -
     -
     -
     -
     -
     -
     - 266 and the store
   * - `dr1-upright <dr1-trial-route.rst>`_
     -
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     - 266 and the store
   * - `synth-1 <synth-flavours.rst>`_
     -
     - synthesis, SLVT 39%
     -
     -
     -
     -
     -
     - 10,479
     - 89,975
   * - `synth-2 <synth-flavours.rst>`_
     -
     - synthesis, LVT and RVT
     -
     -
     -
     -
     -
     - 9,057
     - 70,563
   * - `place-1 <place-1.rst>`_
     -
     - detailed placement, 646 cells failed
     -
     -
     -
     -
     -
     -
     -
   * - `place-2 <place-2.rst>`_
     -
     - detailed placement, region check failed
     - -30.5
     - -885.7
     - -9.0
     - 0
     -
     -
     - 69,091
   * - `place-3 <place-3.rst>`_
     -
     - placement, checks passed
     - -26.8
     - -367.9
     - -8.9
     - 0
     -
     - 9,618
     - 69,380
   * - `place-upright <place-upright.rst>`_
     - 93d12e6
     - placement, checks passed, upright store (`floorplan-upright <floorplan-upright.rst>`_)
     - -21.0
     - -37.9
     - -2.1
     - 0
     -
     -
     - 69,094
   * - `cts-1 <cts-1.rst>`_
     - 93d12e6
     - clock tree and repair; hold not met
     - 0.06 before hold repair
     - -1,192.6 after hold repair
     - -67.9
     -
     -
     - +7.8% (14,777 hold buffers)
     -
   * - `cts-2 <cts-2.rst>`_
     -
     - clock tree and repair; hold met
     - -0.5
     -
     - 9.1
     -
     -
     - 3,779 hold buffers
     -
   * - `route-1 <route-1.rst>`_
     - 87ecfff
     - detailed route and GDS, 0 router violations
     - -61.6
     - -419.9
     - -9.3
     - 0
     - 0
     - 10,608
     - 77,929
   * - `signoff-1 <signoff-1.rst>`_
     - 87ecfff
     - full sign-off run, FAIL (slack, clocks, electrical)
     - -61.6
     - -419.9
     - -9.3
     - 0
     - 0
     - 10,608
     - 77,929
   * - `eco-1 <eco-1.rst>`_
     - 87ecfff
     - repair round on the routed database, stopped in detailed route
     - +0.3 estimated
     -
     - +5.0 estimated
     -
     -
     -
     -
   * - `grt-2 <grt-2.rst>`_
     - e90afe5
     - global route with the clock on M5 to M7, stopped with overflow
     - +0.2 at the tree
     -
     - +9.1 at the tree
     - not converged
     -
     -
     -
   * - `cts-3 <cts-3.rst>`_
     - fa34833
     - clock tree balanced by branch; global route without repair on the session's placement
     - -1.0 at the tree
     -
     - +8.6 at the tree
     - 0
     -
     -
     - 75,755
   * - `place-spine-narrow <place-spine.rst>`_
     -
     - placement, spine 43.2 um wide, not adopted
     - -65.0
     - -2,600.2
     - +0.7
     -
     -
     - 9,722.7
     - 69,500
   * - `place-spine-fence <place-spine.rst>`_
     -
     - placement, region for issue, load rotate and stream_out, not adopted
     - -100.8
     - -1,238.3
     - -2.2
     -
     -
     - 9,726.4
     - 69,569
   * - `route-2 <route-2.rst>`_
     - b2488ba
     - detailed route and fill, 0 router violations; repair round stopped (tool crash, then machine stop)
     - -24.8 at global route, -40.6 routed
     -
     - -57.2 at global route, -57.3 routed
     - 0
     - 0
     -
     - 78,446
   * - `route-3 <route-3.rst>`_
     - f309423
     - detailed route (0 violations), repair round ended after two threshold swaps, which left seven nets without wires; final
     - +15.4 at global route, -32.6 routed, +0.8 after swaps
     -
     - +1.9 at global route, -5.5 routed
     - 0
     - 0 (router)
     - 14,468 (design area at global route, macros included)
     - 78,512
   * - `signoff-2 <signoff-2.rst>`_
     - 61fceb5
     - full sign-off run of route-3, FAIL (routing, drc, lvs, parasitics, slack, clocks, electrical)
     - +1.0, not taken as met (open nets)
     -
     - -30.0
     - 0
     - 22,169 markers, 39,868 router rule violations
     - 10,706
     - 78,512
   * - `eco-3 <eco-3.rst>`_
     - b3640f2
     - repair round with rerouting on route-3, routed and extracted
     - +0.5 (both corners in one session)
     -
     - +3.9 at FF
     - 0
     - 0 (router)
     -
     - 78,654
   * - `signoff-3 <signoff-3.rst>`_
     - 2632084
     - full sign-off run of eco-3 (the first release record), OPEN (electrical: slew)
     - +0.5
     -
     - +5.0
     - 0
     - 0
     - 10,717
     - 78,654
   * - `eco-4 <eco-4.rst>`_
     - f2d2272
     - second repair round on eco-3, detailed route stopped unconverged in its sixth pass
     - +3.1 (estimate before the detailed route)
     -
     - +5.2 at FF (estimate)
     -
     - 6,567 router violations
     -
     - 78,699
   * - `slew-estimate <slew-estimate.rst>`_
     - 940be83
     - estimated against extracted slew on eco-3's routed database
     -
     -
     -
     -
     -
     -
     - 78,654
   * - `eco-5 <eco-5.rst>`_
     - 940be83
     - repair round with scaled estimates on route-3, trial to the detailed route
     - +3.4 (estimate before the detailed route)
     -
     - +5.1 at FF (estimate)
     -
     -
     -
     -
   * - `sram-taps <sram-taps.rst>`_
     - 27f480f
     - SRAM clock taps judged on the release build's global route
     -
     -
     -
     -
     -
     -
     -
   * - `route-4 <route-4.rst>`_
     - 9574c32, 1e7396f
     - clean build, detailed route (0 violations, as route-3); repair round not finished
     - -32.6 routed
     -
     - -5.5 at FF, routed
     -
     - 0 (router)
     -
     -
   * - `eco-6 <eco-6.rst>`_
     - 6dd8168
     - routed repair round of the clean build, SRAM tap move; 0 slew pins
     - +3.3 routed
     -
     - +0.9 at FF, routed
     -
     - 0 (router)
     - 10,723
     - 78,736
   * - `signoff-4 <signoff-4.rst>`_
     - 36423bc
     - full sign-off of eco-6, SIGNOFF PASS (release 1.0)
     - +3.3
     -
     - +0.9 at FF
     -
     - 0
     - 10,723
     - 78,736
   * - `route-5 <route-5.rst>`_
     - eb42888
     - clean rebuild of release 1.0, detailed route (0 violations, as route-4); stopped at the repair round
     - +7.0 at global route
     -
     - +5.6 at FF, global route
     -
     - 0 (router)
     -
     -
   * - `eco1-trial <eco1-trial.rst>`_
     - 1c8e621 and the script in progress
     - release 1.1's ECO on route-5's routed database, placed and repaired; detailed route stopped (DRT-1231 twice, 1,510 violations at 60% of the third attempt's first pass)
     - -32.6 (input's own)
     -
     - -5.5 at FF (input's own)
     -
     - 1,510 (router, partial)
     -
     - +44
   * - `route-6 <route-6.rst>`_
     - 7b2b47c
     - clean rebuild of release 1.0 again, detailed route (0 violations, as route-5); the repair round was running at the record's commit
     - +7.0 at global route
     -
     - +5.6 at FF, global route
     -
     - 0 (router)
     -
     -
   * - `eco1-route-gcd <eco1-route-trial.rst>`_
     - 27525a2 to c479881
     - ECO route sessions on the flow's gcd example: 10 and 215 ripped-up nets routed back with every held net unchanged
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - `eco1-grt <eco1-route-trial.rst>`_
     - c82b69b, two edits
     - release 1.1's whole ECO script on route-6's global-routed database: 79 nets routed in 632 s, extraction, views, GDS and timing sessions ran
     -
     -
     -
     -
     - 0 (router)
     -
     - +44
   * - `eco1-routed-1 <eco1-route-trial.rst>`_
     - fa599aa, one edit
     - release 1.1's ECO on route-6's routed database: route with 1,832,015 held shapes stalled at 2 violations, stopped for memory
     -
     -
     -
     -
     - 2 (router, partial)
     -
     - +44
   * - `eco1-routed-2 <eco1-route-trial.rst>`_
     - c479881, one edit
     - as eco1-routed-1 with attempts of 5, 5 and 12 passes; stopped by its memory watchdog in pass 1
     -
     -
     -
     -
     - 265 after pass 0
     -
     - +44
   * - `eco1 <eco1.rst>`_
     - c6c3403
     - release 1.1's ECO on release 1.0's final database, 81 nets rerouted; vdsp_eco1 sign-off failed LVS (5 shorts) and DRC (17 markers), stopped before its last checks
     - +3.3
     -
     - +0.9 at FF
     -
     - 17 (sign-off)
     -
     - +44
   * - `eco1-2 <eco1.rst>`_
     - f943ddf
     - as eco1 with the held nets' patches and the wires over new cells mended, 93 nets rerouted; LVS passed, DRC failed on 20 corner-spacing markers; the rest of the sign-off not run
     - +3.1
     -
     - +0.9 at FF
     -
     - 20 (sign-off)
     -
     - +44
   * - `route-7 <route-7.rst>`_
     - 9aec6cb, 7aeb97f, dec1da3, b53aeeb
     - clean build of release 1.0.1 (0 overflow at the global route); grt-hold's incremental route stopped on congestion twice, and its full reroute lost 143 ps of setup; started again from the global route and routed in 5 h 54 min (0 violations, 766,169 um); repair round not run
     - +16.0 at global route
     -
     - -29.6 at FF, global route
     - 0
     -
     - 14,448 (design area at global route, macros included)
     -
   * - `eco-window-gcd <eco-window.rst>`_
     - a1f2b48
     - the repair round's windowed detailed route on the flow's gcd example with 6 buffers: 0 violations at margins of 0.3 and 2 um, no new marker of the router's rule check
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - `eco-incr-gcd <eco-window.rst>`_
     - d4bff15
     - the repair round's incremental detailed route on the flow's gcd example with 6 buffers: 19 violations after the INCR step, 0 after the next; no new marker of the router's rule check; the router's own schedule likewise
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - `eco-ndr-gcd <eco-window.rst>`_
     - bb947fd and the next commit
     - the incremental route with the clock tree's non-default rule taken off the routed nets: 15 violations after the INCR step, 0 after the next, no new marker; taking it off in the router's own schedule too gave 4 new markers, so only the incremental route takes it off
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - `eco-7 <eco-7.rst>`_
     - b1ec6a6 to 0e59eb4
     - release 1.0.1's repair round with the busy repair on route-7's routed database, nine attempts: attempts 1 to 7 stopped (legalization, RSZ-0074, five detailed routes stopped by hand); attempt 8 (bb947fd, only changed nets ripped, non-default rule off) routed in 46 min with 0 violations and failed sign-off on netlist names, hold at FF and clock slew at TT; attempt 9 stopped in global route (GRT-0116) after hold repair at 15 ps
     - +10.6 at SS (attempt 8, sign-off)
     -
     - -5.0 at FF, 2 endpoints (attempt 8, sign-off)
     -
     - 0 (router, attempt 8); sign-off DRC passed
     - 10,700.5 (attempt 8, sign-off)
     - +149 (7 busy repair cells, 145 buffers inserted, 3 removed)
   * - `route-parts-gcd <eco-window.rst>`_
     - 2fa4677, 25e744d
     - the detailed route in four sessions on the flow's gcd example (the flow's pass 0, pass 1, pass 2, the rule-check steps): 63, 12, 5 and 0 violations, no new marker of the router's rule check
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - `hold-eco-gcd <eco-window.rst>`_
     - 2fa4677
     - the hold repair on the routed database on the flow's gcd example with a target of 40 ps at FF: 19 buffers, routed incrementally with 0 violations and no new marker; worst hold at FF from 28.6 to 40.4 ps
     -
     -
     - +40.4 at FF (target 40)
     -
     - 0 (router)
     -
     - +19
   * - `route-8 <route-8.rst>`_
     - d9c96d7 (to the global route), b9468df, 8da6ce4 and the next commit
     - clean build of release 1.0.1 after the build machine was lost, equal to route-7 to the end of pass 0 (39,208 violations); the detailed route in four parts, the second stopped on DRT-1231 at three pins and runs again with their nets ripped up
     - +16.0 at global route
     -
     - -29.6 at FF, global route
     - 0
     -
     - 14,448 (design area at global route, macros included)
     -
   * - `route-9 <route-9.rst>`_
     - 936520a
     - clean build of release 1.0.1, the flow's detailed route in one session (2 h 22 min, 0 violations); every figure equal to route-7's
     - +16.0 at global route
     -
     - -29.6 at FF, global route
     - 0
     - 0 (router)
     -
     -
   * - `eco-8 <eco-8.rst>`_
     - 936520a (round), 952e511 and 67eead0 (hold repair)
     - repair round with the busy repair, routed incrementally with 0 violations; hold repair on the routed database, 10 buffers, routed in its second attempt after DRT-1231
     - +11.5
     -
     - +2.4 at FF
     -
     - 0 (router)
     -
     -
   * - `signoff-5 <signoff-5.rst>`_
     - 67eead0
     - full sign-off of the final database of release 1.0.1, SIGNOFF PASS; make targets fails on the four listed items
     - +11.5
     -
     - +2.5 at FF
     -
     - 0
     - 10,702
     - 78,532
