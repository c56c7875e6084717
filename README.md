# Snowdrift-VDSP

Snowdrift-VDSP is the vision vector DSP core of the camera processor, hardened
as one ASAP7 macro at 900 MHz. It is a VLIW core with a 256-bundle program
store, sixteen 8-bit MAC lanes with 24-bit accumulators, a sixteen-lane ALU, a
flip-flop vector register file (sixteen 128-bit entries, five read and three
write ports, full bypass) and an 8 KiB scratchpad of eight word-interleaved
banks with unaligned loads, gathers and scatters. Tiles and configuration
packets arrive on a 128-bit AXI4-Stream from the ISP, and results leave on a
128-bit AXI4-Stream to the NoC bridge.

![placed cells by unit](runs/release-1.0-placement.png)

The placed cells of release 1.0 coloured by unit, from the final
database of the clean rebuild (`route-6` and its repair round, commit
7b2b47c), drawn by `make placement-picture`: the program store stands at
the west end, the eight banks along the north edge, the lane columns
south of them and the central units in the middle; the pin edges are
marked.

## Status

**Release 1.0 is signed off by the sign-off command, with four project
targets missed. Five defects found in it since are mended in the RTL and
the constraints. Their layout, release 1.0.1, was routed once, and its
repair round, which also makes the fifth repair on the routed database,
routed once with 0 violations, but that database failed sign-off on
three items. Their fixes are in the flow and have not yet been routed,
so no database of release 1.0.1 is signed off. The routed databases were
lost with the build machine, and the layout is being built again by
`make` from a clean clone, now with the detailed route in four parts
and a hold repair on the routed database after the round (`route-8`).**

Release 1.0 is the final database of `eco-6`, built by `make` from a
clean clone (`route-4` to detailed routing at commit 9574c32, the repair
round and the final stage at commit 6dd8168). Its sign-off run
`signoff-4` (commit 36423bc) ended `SIGNOFF PASS`: setup is met by
3.3 ps at SS and hold by 0.9 ps at FF in every mode, no pin is over the
slew limit, and DRC, LVS, routing, parasitics, IR drop and the clock
checks pass. The project's own `make targets` fails on four items, so
`make signoff` ends with one failed step: the cell count and the outline's
aspect ratio miss by construction, and the clock tree misses its skew and
insertion budgets after three attempts. Each stands in `signoff/pending`
and in the Open list below. Release 1.0 has the five defects that release
1.0.1 mends, listed under Release 1.0.1 below, and its sign-off figures
were taken without the macro check derate and without the test-mode
checks of `rst_n`.

Release 1.0.1 is release 1.0's design with those five repairs and no other
change. Its RTL, constraints and tests are in the repository from commit
951a033 (four of the repairs from commit 9aec6cb). No database of it has
been signed off yet, so the targets table below gives release 1.0's
figures.

Release 1.1, the interrupt cause `FILL_STALL` made as an ECO on release
1.0's final database, is deferred and not signed off. Its scripts and
patches stay in `eco/`, outside the build and CI, and run at commit
79949c0 (see Release 1.1 below).

## Targets and results

Each figure names its run; the runs and their records are in `runs/`, and
every miss stands in `signoff/pending` or in the Open list below.
`signoff-4` is the sign-off run of release 1.0 (final database of
`eco-6`, commit 36423bc), with `make targets` on the same database.
`signoff-3` is the previous full run (final database of `eco-3`, commit
2632084), and `signoff-1` the first (commit 87ecfff).

| Target | Specification | `signoff-4`, routed (release 1.0) | `signoff-3`, routed | `signoff-1`, routed |
|---|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +3.3 ps at SS, met | +0.5 ps, met | -61.6 ps, 28 endpoints, missed |
| hold at SS, TT and FF | no violation | +10.7, +8.9 and +0.9 ps, met | +10.0, +11.8 and +5.0 ps, met | -9.3 ps at FF, missed |
| shift mode | 100 MHz | setup +816 ps, hold as the functional mode, met | setup +816 ps, met | met after a constraint fix on `rst_n` |
| MACs per cycle | 16 | 16.0 (bench `workload`) | 16.0 | 16.0 |
| vector loads per cycle | 1 | 1.0 (bench `workload`) | 1.0 | 1.0 |
| load-to-use | at most 5 cycles | 5 (bench `load_use`) | same RTL | 5 |
| gather | 1 cycle without conflicts, 8 at worst | 1 to 8 (bench `gather_stall`) | same RTL | 1 to 8 |
| placed cells | about 50,000 | 78,736, missed | 78,654, missed | 77,929, missed |
| outline | about 4:1 at 46% starting utilization | die 330.48 x 87.48 um (3.78:1), core 3.90:1, 46.2% at floorplan; die ratio missed | same outline | same outline, 46.1% |
| signal layers | M1 to M7, M8 and M9 power only | held (routing check) | held | held |
| DRC, LVS, antennas | clean | 0 router violations, 0 open nets, DRC and LVS passed; the kit has no antenna rules | clean | clean |
| signal slew | Liberty's 320 ps | 0 pins over at every corner, met | 12 pins at SS, worst 393 ps, missed | 426 pins, worst 569 ps |
| SLVT share | at most 25% of cells | 1.1% | 1.1% | 0.8% |
| static IR drop | at most 2% per rail | 1.85% on `VSS`, 1.82% on `VDD`, on the SRAMs' stated powers and their models' tables | 1.85% | 1.85% |
| clock tree | plan budgets: skew 100 ps, insertion 550 ps, SRAM skew 60 ps | skew 202.4 ps and insertion 689.0 ps at SS, missed; SRAM skew 28.3 ps at SS and 25.8 ps at FF, met; clock slew 50.5 ps at TT, met | skew 202.6 ps, insertion 689.0 ps, SRAM skew 60.3 ps at SS, missed | skew 263.7 ps, insertion 646.2 ps, SRAM skew 167.0 ps |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | 100%, 99.3% | 100%, 99.3% |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | 100%, 100% |

## Release 1.0

Release 1.0 of `vdsp` is the final database of `eco-6` with the views
that `make views` wrote from it: GDS, abstract LEF, final netlist, SPEF,
the SDC of each mode and Liberty at SS and FF (`doc/integration.rst`).
Its sign-off verdict is `SIGNOFF PASS` in run `signoff-4`, whose figures
come from commit 36423bc and are recorded in `runs/signoff.csv`. The
layout was rebuilt by `make` in a clone of the repository, with no file
moved by hand: the stages to detailed routing at commit 9574c32 and the
repair round and final stage at commit 6dd8168, which the content stamps
tie together (`runs/route-4.rst`, `runs/eco-6.rst`). The views were read
back by `make check-views` (65 of 65 items), the scan shift simulation
passed on every chain, and the four-state check passed on the RTL and on
the final netlist. `make targets` failed on the cell count, the aspect
ratio and the clock tree's skew and insertion, as listed above. The
release is named by the commit that records it, 312e84c; the repository
has no release tag. An earlier record of
release 1.0 (`signoff-3`, `SIGNOFF OPEN`, layout not rebuilt from a clean
checkout) is replaced by this one.

## Release 1.0.1 (under way, not signed off)

Release 1.0.1 mends five defects of release 1.0 and adds nothing else:

- A type 1 packet's beats behind a `START` were decoded while the
  program that it started ran, so a second `START` in the packet was
  dropped and a setting behind a `START` (such as `MAC_CFG`) changed under
  its program. They now wait until that program has halted
  (`doc/interface.rst`, Configuration packets).
- A packet taken when idle right behind a pixel beat that the fill held
  for want of a free buffer waited until that beat had been written. So a
  program halted while it held both buffers, with a third tile row
  offered, was recovered only by a reset, and so was a program load behind
  a third row that the fill took before any program ran. The held beat no
  longer counts as fill-busy, so such a packet is taken once the core is
  idle (`doc/interface.rst`, Configuration packets).
- A tile row whose last line lay at or past a lowered `FRAME_LINES` was
  finished only by the next start of frame. It is now finished at the end
  of its last line (`doc/interface.rst`, Buffers and credits).
- The constraints derated the cell delays of the two typical-only macros
  but not their setup and hold checks, so every macro input was signed off
  at 50 ps. The checks now carry the plan's 10% derate early and late
  (55 ps) in every mode (`constraints/clock.tcl`).
- `rst_n` had no input delay and no hold check in any mode. It keeps the
  asynchronous bound in func alone, and in capture and shift it is a
  clocked input with the mode's input delays and its hold check, which the
  flow repairs (`constraints/ports.tcl`, `doc/integration.rst`, Port
  timing).

The bench has directed cases for the first three (`doc/verification.rst`),
which fail on release 1.0's RTL and pass on release 1.0.1's. `make
constraint-checks` reads each mode's constraints on the synthesized
netlist and checks the macro check derate at every macro input and the
checks of `rst_n` at its loads. It fails on release 1.0's constraints in
every mode and on each of the four bad edits in
`tests/cases/constraints/`. It runs in CI and in `make signoff`.

The layout is built by `make final THREADS=14` in a clean clone
(`runs/route-7.rst`), started at commit 9aec6cb. Up to the global route
it gave 0 overflow after 29 of the router's 30 extra iterations, +16.0 ps
of setup at SS in the flow's estimate and 8 hold endpoints at FF down to
-29.6 ps. The hold leftovers' buffers could not then be routed
incrementally without congestion (GRT-0116 at one gcell), and a full
route cost 143 ps of setup, so since commit dec1da3 `make grt-hold` keeps
the stage's database when that happens and leaves the endpoints to the
repair round. The build was started again from the global route at that
commit, and `make signoff` at commit b53aeeb (no stage input changed)
went on from the global route: its detailed route ended with 0 violations, 766,169 um of wire and 1,016,020 vias (`runs/route-7.rst`).
On this machine that route took 5 h 54 min, about twice `route-6`'s 2 h 18
for the same passes.

The fifth repair came after that route, so the layout's synthesis reads
the RTL without it: `make` takes the repair back out of the two files that
it changes, into `build/flow/layout_rtl` (`flow/busy_repair.patch`), and
their content equals the RTL that the layout was built from, so the
stages' content stamps hold. A synthesis of them in a fresh clone gave the
layout's netlist line for line, apart from source paths in attributes.
The repair round then makes the repair on the routed database
(`flow/busy_repair.tcl`): seven gates gate the fill's busy net low when
the beat in the take stage waits for a buffer and nothing else is in the
fill, and its two loads move to the gated net. Sign-off's equivalence
reference (`files.synth`) is a synthesis of the delivered RTL, with the
repair (`make repaired-synth`).

The repair round on the routed database has run nine times this far
(`runs/eco-7.rst`). The first
stopped in legalization (a lane buffer carried 28.6 um), the second in
`repair_design` on a broken route tree after the incremental global
route was ended and restarted for the new nets; both causes are mended.
Attempts 3 to 5 routed in a window around the change, and their first
pass over the die took about an hour and left about 20,000 violations
however many nets the window freed. Attempt 6 routed only the nets
without wires in its first step (rip-up mode INCR, commit d4bff15) and
still left 20,261. A marker report of that step showed that 1,530 of its
1,671 ripped nets were nets of reconnected loads whose pins had not
changed, and that they were in 14,082 of its markers. Since commit
5271a57 the round rips up only the nets that changed. Attempt 7 then
ripped up 19 routed nets and routed 328 changed nets, and its first step
took 61 minutes on 14 threads and left 7,427 violations; its second
step ran as slowly as a pass over the whole die, because about 2,000
markers at clock nets with a non-default rule, which it had not routed,
lay in every lane (see Open below), and it was stopped.

Since commit bb947fd the incremental route takes the clock tree's
non-default rule off the routed nets for the route. Attempt 8 then routed
in 46 minutes with 0 violations (first step 13 minutes, 4,473
violations, and five more steps), and `make signoff` went on to the final
stage and the sign-off run, which ended `SIGNOFF FAIL`. DRC, LVS,
routing, electrical, placement and the macro checks passed, and setup was
met by 10.6 ps at SS. It failed on three causes:

- The busy repair had named each new net as its cell, so every check
  that reads the final netlist stopped in yosys, and the SPEF lost those
  nets. The nets are named apart since commit e42b371.
- Hold at FF missed by 5.0 ps on 2 scan-input endpoints in every mode,
  after the round's 5 ps margin. A margin of 15 ps (attempt 9) added 156
  hold buffers and left the round's global route congested (GRT-0116),
  so the margin is 5 ps again since commit 0e59eb4, and the 2 endpoints
  are open.
- The clock slew at TT was 60.569 ps against 60 ps on 3 pins of one leaf
  net, which the round had listed but not found in the database by its
  name. Since commit d764644 the round finds such nets and doubles their
  drivers (attempt 9 did so on two nets, up to the global route).

Attempt 8's `make signoff` was stopped after its sign-off run, to start
attempt 9, so the views check and the project's scripts after the
sign-off run did not finish on it, and release 1.0.1's targets and
integration figures are not written.

Two stages are new since commit 2fa4677 (`runs/eco-window.rst`):

- With `ROUTE_IN_PARTS=1` the detailed route runs in four parts, each a
  session that writes a database (`flow/route_part.tcl`), in place of the
  flow's route in one session, which is the default again since the
  parts did not serve at full size: the flow's route stopped after its
  pass 0, then pass 1, then pass 2, then the rule-check steps of the
  incremental route until no marker is left. `route-7`'s route took longer
  than a working session on this machine, and a stopped router keeps
  nothing. `make route-parts-trial` routed the flow's gcd example so with
  0 violations and no new marker of the router's rule check. At full size
  the second part stopped on DRT-1231 at three pins that the first part
  had routed, so a part that stops so runs again with the nets at those
  pins ripped up, up to four attempts (`route-8`).
- After the repair round (now `5_4_eco.odb`), a hold repair on the routed
  database (`flow/hold_eco.tcl`) times the round's output on its
  extraction and puts one buffer in front of each endpoint under 2 ps of
  hold slack at FF with 30 ps of setup slack to spare, legalizes only the
  new buffers and routes only the nets that they change, up to three
  times. It is meant for the 2 endpoints of attempt 8. `make
  hold-eco-trial` ran it on gcd with a target of 40 ps: 19 buffers,
  routed with 0 violations and no new marker. Neither stage has run at
  full size.

The build folder was lost with the machine after attempt 9, so the layout
is being built again from a clean clone (`runs/route-8.rst`). Up to the
end of the detailed route's pass 0 every figure equals `route-7`'s
(39,208 violations after pass 0, which took 48 min against 79). The
second part stopped on DRT-1231 at three pins that pass 0 had routed,
ran again with their nets ripped up, met the error at a fourth pin, and
was cut off with the working session. The build folder keeps the global
route and pass 0's database.

## Release 1.1 (deferred, not signed off)

Release 1.1 adds one interrupt cause, `FILL_STALL` (`IRQ_STATUS` bit 3),
raised when the tile fill holds the ISP stream for want of a free tile
buffer, with `IRQ_ENABLE` bits 3 to 0 and `IRQ_CLEAR` bit 3, made as an
ECO on release 1.0's final database (`doc/interface.rst`, section Fill
stall; `doc/plan.rst`, Release 1.1; findings DR-11 to DR-16 in
`doc/design_review.rst`). Its patches apply to release 1.0's files, not to
release 1.0.1's, so they and the ECO scripts stay in `eco/` outside the
build and CI. They run at commit 79949c0, where `make eco1-src`,
`eco1-synth`, `eco1` and the `vdsp_eco1` sign-off steps were part of
`make signoff` and `make ci-eco1` part of CI.

What was run up to commit 79949c0:

- `signoff run signoff/vdsp_eco1.toml --only lock,design,bench,coverage,mutants`
  on the patched copy: 5 of 5 checks passed, bench 15 of 15 items (twelve
  runs, among them the new run `fill_stall` of directed cases), 739 of 739 lines and 298 of
  300 branches, 30 of 30 mutants and 20 of 20 in control logic, with
  `macs_per_cycle` 16 and `loads_per_cycle` 1 unchanged. CI runs these
  checks at that commit (`make ci-eco1`).
- `--only gatesim` on the patched synthesis: 12 of 12 runs passed. The
  final netlist's part failed because no ECO database exists yet.
- `make eco1-xcheck` passes on the patched RTL and fails, as it must, with
  the planted fault of `vdsp_eco1` (the new bits without reset).
- The ECO script ran on a copy of `route-5`'s routed database, ahead of
  the repair round, as a trial (`runs/eco1-trial.rst`): 44 cells added,
  none moved, equivalence, structure, frozen and the scan shift passed on
  the placed copy, and the detailed route did not finish: the router
  opened and loaded every window of the die and stopped twice on pins of
  untouched nets.
- Since then the changed nets are routed in sessions of their own on the
  placed DEF, in which every other net is a special net with its shapes as
  special wires, so that the router holds them; the wires come back
  through the wire codec of `eco/eco1_wires.tcl`, and every held net's
  wires are compared before and after. Held nets at violations that the
  router leaves are routed again in a later attempt (`doc/plan.rst`,
  Release 1.1). `make eco1-wires-cases` (then in CI) checks the codec and five
  bad inputs; `make eco1-route-trial` runs the sessions on any routed
  database (`runs/eco1-route-trial.rst`):
  - on the flow's example design `gcd`, 10 and 215 ripped-up nets were
    routed back with 0 violations and every held net unchanged (`eco1-route-gcd`);
  - the whole ECO script ran once at full size on a copy of the rebuild's
    global-routed database, through the route (79 nets in 632 s, 0
    violations), extraction, the views, the GDS and the timing sessions
    (`eco1-grt`, a copy with two edits for an input without wires);
  - on a copy of the rebuild's routed database the first pass routed the 79
    changed nets in about a minute with 1,832,015 shapes held, and the
    router stalled at 2 violations in its stubborn-tile passes
    (`eco1-routed-1`, stopped for memory beside the rebuild's repair round);
    the attempts that followed from it have run only on `gcd`
    (`eco1-routed-2` was stopped by its memory watchdog in pass 1).

The ECO on release 1.0's final database (`runs/eco1.rst`, commit
c6c3403): release 1.0 was rebuilt by `make` from a clean clone
(`route-6` and its repair round, every figure equal to `eco-6`), and its
sign-off still ended `SIGNOFF PASS` (28 checks, as `signoff-4`). `make
eco1` then added 44 cells (4 scan flip-flops, 30 gates, 10 hold buffers),
moved none, and routed 81 nets (79 changed, 2 held nets at violations) in
4 min 40 s on 14 threads with every other wire held; timing before and
after is +3.3 ps setup at SS and +0.9 / +1.0 ps hold at FF in every mode.
The sign-off of `vdsp_eco1` on it is not a pass: equivalence, frozen,
gate-level simulation, slack and 23 other checks passed, and LVS (5
shorts) and DRC (17 spacing markers), all at the new cells, failed. The
route session hid the held nets' patches from the router, and new cells
stand under held wires; both causes are in the record, and their fixes
(commits 065e045 and f943ddf) have not yet been through a sign-off run.

A second run with both fixes, at commit f943ddf, added the same 44 cells,
moved none and rerouted 93 nets in three attempts (730 s, 0 router
violations), with timing unchanged (+3.1 ps setup at SS, +0.9 ps hold at
FF in func). `signoff run signoff/vdsp_eco1.toml --only lvs,drc` on it
passed LVS (7 of 7) and failed DRC on corner-to-corner spacing alone,
M2.S.6 (4 markers) and M3.S.6 (16), at the new cells and one at (75.84,
29.77) um (`runs/eco1.rst`). The cause was not investigated, and the full
sign-off was not run on that database.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at `VREG_COUNT` = 16, the
reference model and its generated cases, the self-checking testbench with the
reset cases at the minimum length and the directed stall, tile-table and
interrupt cases, the bench at `VREG_COUNT` 12 and 24 and from random power-up
states, coverage and mutants in CI, the four-state reset check on the RTL and
on gate-level netlists, the constraints of the three modes, the flow to a
routed GDS with no router violation (`route-1`), the hand-off views (`make
views`) with measured clock-to-output tables and supply pins, their
read-back check (`make check-views`, 65 of 65 items on the views of
release 1.0), the integration notes (`doc/integration.rst`), the scan
shift simulation through all 16 chains, the routed repair round with
rerouting as a stage of `make` (`eco-3`, `eco-6`), the signal slew limit
and the SRAM clock skew (`eco-6`), and the sign-off of a layout that
`make` rebuilt from a clean clone, `SIGNOFF PASS` (`signoff-4`).

RTL freeze was declared at commit e2262ba. One RTL change followed, at the
cause of `signoff-1`'s setup miss: every lane keeps its own copy of the stall
register (commit 8890156), with an assertion that the copies agree
(`runs/stall-copies.rst`). The core width is held at its freeze value
(`flow/outline.tcl`).

Changed since the routed database of `signoff-1`, each judged at global
route (`route-2`, `route-3`), routed in `route-3` and `eco-3`, and routed
again in `route-4` and `eco-6`:

- the per-lane stall copies;
- `scan_en` timed in the shift mode, and its hold repaired in the flow;
- a buffer at each `scan_out`, one tie cell for each tie load, slew and
  capacitance repaired with 20% margin;
- the clock tree balanced by branch after it is built (`cts-3`);
- M2 and M3 kept half and 60% free at global route: the detailed router's
  first pass fell from 48,738 to 39,201 violations and the step from 2 h 40
  to 2 h 24 on 14 threads (`route-2`);
- setup repaired at global route to a margin of 30 ps: the flow's slack at
  the end of the stage went from -34.9 ps (`route-2`) to +7.0 ps
  (`route-3`);
- the hold endpoints that the flow's repair leaves buffered after the global
  route stage (`make grt-hold`): -56.3 to +5.6 ps at FF with 13 buffers
  (`route-3`);
- the repair round on the routed database as a stage of `make route`
  (`flow/eco.tcl`), which swaps threshold flavours first and reroutes only
  when swaps leave violations. It also lists the clock nets over
  sign-off's clock slew limit of 60 ps at the typical corner, in a session
  with that corner alone (`flow/clock_slew.tcl`), and gives each such
  buffer twice the drive in the middle of its loads; at global route one
  net was over (79.3 ps, five stall copies across lanes 9 to 13).
  It also times the clock arrivals of the port registers and takes out a
  balancing buffer whose port registers lie more than half of sign-off's
  port skew limit from their mean and would lie nearer without it (four
  buffers in `eco-3`, in front of the NoC stream's output registers).
  When the detailed route stops with DRT-1231 (a pin without an access
  point) on a net that the round did not touch, the round rips that net up
  too and routes again, up to three attempts (`eco-3`: two scan-enable
  nets, one retry), each attempt in a session of its own since commit
  940be83 (`flow/eco_route.tcl`).
  `ECO_REROUTE=0` ends the round after the swaps and names what they
  leave, and stops if the swaps leave nets without wires. The setting
  enters the stage's content stamp, so any later target run without it
  redoes the round with rerouting. With rerouting the round's first
  attempt stopped the tool in a threshold swap (fixed in commit b2488ba),
  the second was cut off with the machine (`route-2`), the third was
  killed out of memory beside a sign-off run (`route-3`), and the fourth
  is `eco-3`.
- a second repair round (`eco-4`, commit f2d2272): the first round's
  script again on the first round's database, with new cells near a lane
  column legalized inside the column and margins of 10% slew and 3 ps
  setup. In `eco-3` the legalizer had moved two buffers on nets across
  lanes 32 and 40 um out of the columns after repair had judged them,
  and their nets ended over the slew limit. The round's detailed route
  did not converge (6,567 violations after six passes), so it was stopped
  and taken out of `make route` again. Its cause, found later in the
  logs: the second attempt ran in the session of the first, which had
  stopped 70% into its first pass, and kept its 6,556 violations.
- since commit 940be83, the round itself keeps new cells near a lane
  column inside it, estimates the nets that it changes with the signal
  layers' resistance at 1.2 and capacitance at 1.5 times the platform's,
  and repairs slew to 10% and setup to 3 ps past the limits. On
  `eco-3`'s routed database the platform's estimate was 15% low in the
  median and up to 66% low against extraction, and the scaled one at most
  15% low (`slew-estimate`). Routed in the clean build, this round
  left no pin over the slew limit (`eco-6`).
- since commit d4bff15, the round's detailed route is incremental
  (`ECO_ROUTE_INCREMENTAL`): its first step routes only the nets without
  wires and keeps every other wire, and later steps reroute only the nets
  at the markers left (`flow/eco_route.tcl`). An incremental route that
  leaves violations is followed by the router's own schedule over the
  whole die. On the flow's `gcd` example with 6 buffers it ended with 0
  violations and no new marker of the router's rule check (`eco-window`).
  Since commit 5271a57 the round rips up a net only when its pins
  changed, when a cell on it is new, resized or moved, or when an SRAM
  clock buffer left it, and no longer every net of a reconnected load
  (`eco-7`). From commit a1f2b48 to 1ce9628 the route worked in a window
  instead, which did not shorten its first pass at full size.
- since commits 27f480f and 1e7396f, the round moves the SRAM clock
  buffer that sets the SRAM clock spread to another ungated tap of the
  register tree, judged on the routed parasitics, after its legalization
  and with no repair after the move. In `eco-6` it moved bank 3's buffer,
  and the spread fell from 64.0 to 30.3 ps late at SS in the round's
  session (28.3 ps in `make targets`).

Open:

- `make targets` fails on four items, so `make signoff` ends with one
  failed step. The sign-off command itself passes (`signoff-4`).
- Clock tree: skew 202.4 ps and insertion 689.0 ps at SS routed
  (`signoff-4`), against budgets of 100 ps and 550 ps, and skew 167.7 ps
  at FF. Routing lengthens the branches unevenly, and the balancing
  buffers that the tree stage adds carry long wires (`route-2`). Three
  attempts are on record: the stock tree (`cts-1`, `cts-2`), the clock
  held to M5 to M7 (`grt-2`, did not converge) and balancing by branch
  (`cts-3`). Balancing again on the global routes stopped the tool inside
  `insert_buffer` (`cts-3`).
- The placed cell count (78,736 in `signoff-4`) is about 57% over the
  requirements' estimate of 50,000; no setting of `VREG_COUNT` reaches it
  (`doc/plan.rst`, Units).
- The die is 3.78:1, under the 3.8 that the project took for "about 4:1",
  because the program store could not be routed turned (`dr1-trial-route`).
- Hold at FF is met by 0.9 ps (`signoff-4`). The routed wires took 4.2 ps
  of the repair round's 5 ps hold margin (`eco-6`), so the block leaves
  the chip's flat timing no hold margin of its own.
- The repair round's SRAM tap move changes the load of two tap nets of the
  register tree by one buffer input each, and nothing is repaired after
  it. The routed figures of `eco-6` include that change.
- Over the whole die, the repair round's detailed route took 3 hours 9
  minutes on 14 threads in `eco-6`, after a first attempt that stopped
  on DRT-1231 at two scan-enable pins that the round had not touched.
  The cause of those lost access points was not found. The round's route
  is now incremental (`eco-window`, `eco-7`). It routed release 1.0.1's
  round in 46 minutes with 0 violations, and sign-off's DRC passed on that
  output (attempt 8), but the round at the current commit has not been
  routed.
- In a new session on the repaired database, the router's first step
  reported 2,043 metal-spacing markers on M1 and M2 between the power
  rails and nets that it did not reroute (`eco-7`, attempt 6), all of
  them nets with one of the clock tree's non-default rules (twice the
  spacing on M1 to M5). `route-7`'s route, which laid those wires, ended
  with 0 violations, and the router's rule check does not report them on
  the routed database, so why the router reads them back as violations
  was not found. Since commit bb947fd the round's incremental route takes the rule
  off the routed nets that carry it and puts it back before the database
  is written, so a kept clock net that a later step reroutes is routed at
  the layers' own width and spacing, not the rule's.
- Incremental global routing stopped with GRT-0228 (a usage of 65535 at a
  gcell far from the moved nets) when the SRAM tap move came ahead of the
  round's repair (`route-4`). The cause was not found; the round avoids it
  by its order.
- The views carry no on-chip variation; `doc/integration.rst` gives the
  margin.
- Sign-off's IR drop and power count the SRAMs twice: their models' power
  tables (42.5 mW) and the stated powers that the locked limits add
  (14.5 mW) make the 57.0 mW of macro power it reported in `signoff-3`.
  In `signoff-4` the nine macros' own figures again sum to 42.5 mW.
- The flow's own session and a session with one corner loaded from the
  written parasitics disagree at global route (`route-2`: +0.1 against
  -24.8 ps); the setup margin of `route-3` covers it, but its cause is not
  found.
- CI takes about 34 minutes alone on the machine (33 min 34 s at commit
  8e023ab), against an aim of about 20. Its longest path is the flow
  through placement. At commit a6c0edf it passed (5 of 5 steps) in 71
  min 28 s beside release 1.0's repair round, at a lower priority for its
  first 55 minutes; at commit 27525a2, at the lowest priority beside the
  rebuild's placement, in 31 min 17 s. Since release 1.1's function
  checks left it, it passed (4 of 4 steps) at commit 81168c0 in 64 min 34
  s beside release 1.0.1's placement, tree and global route, and at
  commit dec1da3 in 55 min 28 s at nice 5 beside its global route, and at
  commit b53aeeb in 87 min 24 s at nice 5 beside its detailed route.
  At commit d764644 it passed (4 of 4 steps) in 52 min 10 s at nice 5
  beside release 1.0.1's repair round for its first 30 minutes.
  At commit b9468df, in a fresh clone with an empty HOME, it passed (4
  of 4 steps) in 47 min 44 s at nice 5 beside the rebuild's clock tree
  and global route (`route-8`), and at commit 78d1941, the last commit
  that changes code or the flow, in 71 min 0 s at nice 5 beside the
  detailed route's second part. Later commits change records and this
  README alone.
  Alone in a fresh clone with an empty HOME it passed (4 of 4 steps) at
  commit 168af67 in 38 min 54 s.
- No final database of release 1.0.1 is signed off: its sign-off,
  targets figures and integration figures (timing, scan chain lengths)
  are not written, and the README and integration notes still give
  release 1.0's. The routed database of `route-7` was lost with the build
  machine, and the rebuild (`route-8`) has not yet reached the routed
  database. The round at the current commit has not been routed: the
  netlist names and the clock slew fix are untried past the global route,
  and the hold repair on the routed database, meant for the 2 endpoints
  of attempt 8 (-5.0 ps at FF), and the route in parts have run only on
  gcd (`runs/eco-window.rst`).
- The detailed route in parts does not yet serve at full size
  (`route-8`): each part's new session met DRT-1231 at pins that the part
  before had routed, although pin access gave the same access points in
  both sessions, and the INCR step that begins each part checks every
  window and took about as long as a pass. The cause of the DRT-1231
  errors is not found. On this machine the flow's route in one session
  is estimated from pass 0 at about 3 h 40 min, so one session may serve
  again; an ALL pass at offset 0 as a part's first step would save the
  INCR step of the ALL parts and has run only on gcd.
  The route stage of `route-7` took 5 h 54 min on 14 threads; each pass took about
  twice as long as the same pass in `route-6`, and the cause of the slower
  passes was not found. On its own extraction the routed database has
  setup -8.8 ps at SS (2 endpoints), hold -28.8 ps at FF (7 endpoints),
  67 pins over the slew limit, 4 clock nets over the typical clock slew
  limit and an SRAM clock spread of 60.6 ps at SS. On the round's
  estimate its repair takes these to +5.9 ps setup at SS, +5.0 ps hold at
  FF and no slew pin (`eco-7`), before the busy repair's cells and the
  route. Its global route is near capacity in the spine. Release 1.0's
  figures in this README were taken without the macro check derate and
  the test-mode hold of `rst_n`.
- The busy repair enters the layout as an ECO on the routed database,
  because the layout was routed before it. A full run from the delivered
  RTL would not need it; `make` keeps the ECO path so that it rebuilds the
  layout that is signed off. Its seven cells are placed after the round's
  timing repair and are not timed before the route (409 ps of setup slack
  at SS on their worst path, with no wire).
- Release 1.1 is deferred and not signed off. On release 1.0's final
  database its last ECO run (commit f943ddf) passed LVS and failed DRC
  on 20 corner-to-corner spacing markers at the new cells, whose cause
  was not investigated (`runs/eco1.rst`). Its patches are written against
  release 1.0's files and do not carry release 1.0.1's repairs. The route's
  time on 8 threads is not measured.
- Release 1.1's bench checks the one-cycle `irq` pulse of a clear that
  meets a held beat only as one or two cycles, because the specification
  gives no stimulus that fixes the one-cycle case.
- Not done: the spine's empty south half stays (`runs/place-spine.rst`:
  no region that would fill it met timing).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `vdsp` |
| `models/` | simulation models of the two SRAM macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench and the four-state reset check |
| `constraints/` | one SDC per mode (`func`, `capture`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts, and the busy repair that the repair round makes |
| `scripts/` | the project's own checks |
| `eco/` | release 1.1's patches and ECO scripts, outside the build and CI (they run at commit 79949c0) |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, design review, verification plan |

## Test

The test command, which CI runs:

    make ci

It runs, side by side, the sign-off command on the function checks (lock,
design, bench, coverage, mutants), the four-state reset check, the bench at
12 and 24 registers and from random power-up states, and the flow through
placement with the floorplan check, the early sign-off run and the scan
shift simulation of the placed netlist. The constraint checks run on the
synthesized netlist beside the placement. In a fresh clone with an empty
HOME on a machine with nothing else running it took 33 minutes 34 seconds
at commit 8e023ab, with release 1.1's function checks added (29 minutes 40
seconds at commit 36423bc without them), with 14 threads for the flow; its
longest path is the flow through global placement.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make
place`, `cts`, `grt`, `routed`, `route` and `final` are its stages; `routed`
is the flow's detailed route in one session, or with `ROUTE_IN_PARTS=1`
in four parts, each written as a database, and `route` the repair round
and the hold repair after it). The layout's synthesis reads the RTL without the
busy repair (`build/flow/layout_rtl`), the repair round adds it, and
`make repaired-synth` gives sign-off's equivalence reference from the
delivered RTL. It then runs two lines of steps side by side, with a
log for each step in `build/signoff`: the hand-off views and their
read-back (`make check-views` and its damaged cases), and the full sign-off
followed by the project's own scripts, `make constraint-checks-final`
(the constraint checks on the final database at SS and FF, with the
macro inputs' and `rst_n`'s slack), `make scan-shift` (every chain of
the final netlist), `make targets` (utilization, outline, SLVT share, cell
count, clock skew and insertion delay) and the four-state check on the RTL
and on the final netlist. `make signoff SIGNOFF_ARGS=--record` also writes
the sign-off run's figures to `runs/signoff.csv`. From a clean checkout it
reached the routed database in 4 hours 3 minutes on 14 threads
(`route-4`, detailed route 2 h 53 min). The repair round rerouted the die
again in 3 h 35 min in `eco-6`; its incremental route took 46 minutes in
`eco-7` (attempt 8). The final stage takes 11 minutes, and the
steps after it took 15 minutes (`signoff-4`), about 8 hours in all on the machine of `eco-6`. On the machine of `route-7` the detailed route took 5 h 54 min, so the make is meant to run over more than one working session, each part of the route in one of them; a make started again goes on from the last database written. `make grt` includes `make grt-hold`,
which buffers the global route's hold leftovers in a session of its own. `make views` writes the GDS, abstract LEF,
netlist, SPEF, SDC and Liberty at SS and at FF into `build/views`, each
Liberty view in a session with one corner loaded.

The project needs the installed tools of the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off tool. Only a `SIGNOFF PASS` from
`signoff run signoff/vdsp.toml` is signed off.
