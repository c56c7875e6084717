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

**Release 1.0.1 is signed off by the sign-off command: run `signoff-5`
ended `SIGNOFF PASS` (28 checks) on the final database that `make` built
from a clean clone, with the figures of commit 67eead0. It is release
1.0's design with five repairs and no other change (see Release 1.0.1
below). The project's own `make targets` fails on the same four items as
in release 1.0 (cell count, aspect ratio, clock skew and insertion delay),
each listed in `signoff/pending` and under Open, so `make signoff` ends
with one failed step.**

Release 1.0.1 replaces release 1.0 (the final database of `eco-6`,
signed off in `signoff-4`, commit 36423bc), which has the five defects
that release 1.0.1 mends and whose figures were taken without the macro
check derate and without the test-mode checks of `rst_n`.

Release 1.1, the interrupt cause `FILL_STALL` made as an ECO on release
1.0's final database, is deferred and not signed off. Its scripts and
patches stay in `eco/`, outside the build and CI, and run at commit
79949c0 (see Release 1.1 below).

## Targets and results

Each figure names its run; the runs and their records are in `runs/`, and
every miss stands in `signoff/pending` or in the Open list below.
`signoff-5` is the sign-off run of release 1.0.1 (final database of
`route-9` and `eco-8`, commit 67eead0), with `make targets` on the same
database. `signoff-4` is that of release 1.0 (final database of `eco-6`,
commit 36423bc), taken without the macro check derate and the test-mode
checks of `rst_n`.

| Target | Specification | `signoff-5`, routed (release 1.0.1) | `signoff-4`, routed (release 1.0) | `signoff-3`, routed |
|---|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup +11.5 ps at SS, met | setup +3.3 ps at SS, met | +0.5 ps, met |
| hold at SS, TT and FF | no violation | +10.2, +9.8 and +2.5 ps, met | +10.7, +8.9 and +0.9 ps, met | +10.0, +11.8 and +5.0 ps, met |
| shift mode | 100 MHz | setup +516.8 ps, hold as the functional mode, met | setup +816 ps, hold as the functional mode, met | setup +816 ps, met |
| MACs per cycle | 16 | 16.0 (bench `workload`) | 16.0 (bench `workload`) | 16.0 |
| vector loads per cycle | 1 | 1.0 (bench `workload`) | 1.0 (bench `workload`) | 1.0 |
| load-to-use | at most 5 cycles | 5 (bench `load_use`) | 5 (bench `load_use`) | same RTL |
| gather | 1 cycle without conflicts, 8 at worst | 1 to 8 (bench `gather_stall`) | 1 to 8 (bench `gather_stall`) | same RTL |
| placed cells | about 50,000 | 78,532, missed | 78,736, missed | 78,654, missed |
| outline | about 4:1 at 46% starting utilization | die 330.48 x 87.48 um (3.78:1), core 3.90:1, 46.2% at floorplan; die ratio missed | die 330.48 x 87.48 um (3.78:1), core 3.90:1, 46.2% at floorplan; die ratio missed | same outline |
| signal layers | M1 to M7, M8 and M9 power only | held (routing check) | held (routing check) | held |
| DRC, LVS, antennas | clean | 0 router violations, 0 open nets, DRC and LVS passed; the kit has no antenna rules | 0 router violations, 0 open nets, DRC and LVS passed; the kit has no antenna rules | clean |
| signal slew | Liberty's 320 ps | 0 pins over at every corner, met | 0 pins over at every corner, met | 12 pins at SS, worst 393 ps, missed |
| SLVT share | at most 25% of cells | 1.0% | 1.1% | 1.1% |
| static IR drop | at most 2% per rail | 1.85% on `VSS`, 1.82% on `VDD`, met | 1.85% on `VSS`, 1.82% on `VDD`, on the SRAMs' stated powers and their models' tables | 1.85% |
| clock tree | plan budgets: skew 100 ps, insertion 550 ps, SRAM skew 60 ps | skew 139.0 ps and insertion 648.3 ps at SS, missed; SRAM skew 47.6 ps at SS and 35.0 ps at FF, met; clock slew 50.7 ps at TT, met | skew 202.4 ps and insertion 689.0 ps at SS, missed; SRAM skew 28.3 ps at SS and 25.8 ps at FF, met; clock slew 50.5 ps at TT, met | skew 202.6 ps, insertion 689.0 ps, SRAM skew 60.3 ps at SS, missed |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | 100% lines, 99.3% branches | 100%, 99.3% |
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

## Release 1.0.1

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

Release 1.0.1 of `vdsp` is the final database that `make signoff` built
in a fresh clone (`runs/route-9.rst`, `runs/eco-8.rst`), with the views
that `make views` wrote from it (`doc/integration.rst`). Its sign-off
verdict is `SIGNOFF PASS` in run `signoff-5` (`runs/signoff-5.rst`),
whose figures come from commit 67eead0 and are recorded in
`runs/signoff.csv`: the stages up to the detailed route and the repair
round ran at commit 936520a, and the hold repair and the final stage at
commit 67eead0, which the content stamps tie together. The views were read
back by `make check-views` (65 of 65 items), `make constraint-checks-final`
passed in every mode (every macro input carries the check derate; the
worst macro input hold slack is +4.3 ps at FF, and `rst_n`'s test-mode
hold slack at least +32.7 ps at FF), the scan shift simulation passed on
every chain, and the four-state check passed on the RTL and on the final
netlist. `make targets` fails on the four items above.

How the layout is made:

- The layout's synthesis reads the RTL without the busy repair: `make`
  takes the repair back out of the two files that it changes, into
  `build/flow/layout_rtl` (`flow/busy_repair.patch`). The repair round
  makes it on the routed database (`flow/busy_repair.tcl`): seven gates
  gate the fill's busy net low when the beat in the take stage waits for
  a buffer and nothing else is in the fill, and its two loads move to the
  gated net. Sign-off's equivalence reference (`files.synth`) is a
  synthesis of the delivered RTL, with the repair (`make
  repaired-synth`), and the equivalence check passes. A layout
  synthesized from the delivered RTL would need neither file.
- The detailed route is the flow's own, in one session (2 h 22 min on 14
  threads, 0 violations in `route-9`).
- The repair round (`flow/eco.tcl`) swaps threshold flavours, repairs
  slew, setup and hold, doubles the drivers of clock nets over the
  typical clock slew target, moves the SRAM clock buffer that sets the
  SRAM clock spread, makes the busy repair, rips up only the nets that
  changed and routes them incrementally (`eco-8`: 0 violations, +11.5 ps
  setup at SS, 2 hold endpoints at -4.3 ps at FF).
- The hold repair on the routed database (`flow/hold_eco.tcl`) buffers
  each endpoint under 2 ps of hold slack at FF with setup to spare,
  legalizes only the new buffers and routes only their nets (`eco-8`: 10
  buffers, +2.4 ps at FF). Both the round and the hold repair rip up the
  net and route again when the router stops with DRT-1231 on a pin of a
  net that they did not touch.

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
release 1.0.1), the integration notes (`doc/integration.rst`), the scan
shift simulation through all 16 chains, the routed repair round with
rerouting as a stage of `make` (`eco-3`, `eco-6`), the signal slew limit
and the SRAM clock skew (`eco-6`, `eco-8`), and the sign-off of release
1.0.1, a layout that `make` built from a clean clone with the five
repairs, `SIGNOFF PASS` (`signoff-5`).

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
  failed step. The sign-off command itself passes (`signoff-5`).
- Clock tree: skew 139.0 ps and insertion 648.3 ps at SS routed
  (`signoff-5`), against budgets of 100 ps and 550 ps, and skew 106.8 ps
  at FF. Routing lengthens the branches unevenly, and the balancing
  buffers that the tree stage adds carry long wires (`route-2`). Three
  attempts are on record: the stock tree (`cts-1`, `cts-2`), the clock
  held to M5 to M7 (`grt-2`, did not converge) and balancing by branch
  (`cts-3`). Balancing again on the global routes stopped the tool inside
  `insert_buffer` (`cts-3`).
- The placed cell count (78,532 in `signoff-5`) is about 57% over the
  requirements' estimate of 50,000; no setting of `VREG_COUNT` reaches it
  (`doc/plan.rst`, Units).
- The die is 3.78:1, under the 3.8 that the project took for "about 4:1",
  because the program store could not be routed turned (`dr1-trial-route`).
- Hold at FF is met by 2.5 ps (`signoff-5`), and the hold repair on the
  routed database aims at 2 ps, so the block leaves the chip's flat
  timing little hold margin of its own.
- The repair round's SRAM tap move changes the load of two tap nets of the
  register tree by one buffer input each, and nothing is repaired after
  it. The routed figures of `eco-8` include that change.
- The router stops with DRT-1231 (a pin without an access point) on
  nets that a session on a routed database did not touch: at two
  scan-enable pins in `eco-3` and `eco-6`, at a scan-enable pin in the
  hold repair of `eco-8`, and at four pins of nets that pass 0 had
  routed in the route in parts (`route-8`). Ripping up those nets and
  routing again served each time; the cause of the lost access points
  was not found.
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
  In `signoff-5` the macro power is again 56.9 mW.
- The flow's own session and a session with one corner loaded from the
  written parasitics disagree at global route (`route-2`: +0.1 against
  -24.8 ps); the setup margin of `route-3` covers it, but its cause is not
  found.
- CI takes about 34 minutes alone on the machine (33 min 34 s at commit
  8e023ab, 38 min 54 s at commit 168af67 in a fresh clone with an empty
  HOME), against an aim of about 20. Its longest path is the flow
  through placement. At commit 6287e05, in a fresh clone with an empty
  HOME, it passed (4 of 4 steps) in 24 min 35 s at nice 5 beside the
  rebuild's clock tree, global route and detailed route (`route-9`), and
  at commit f6a0b7c, the last commit that changes the flow or the
  records of `signoff-5`, in 32 min 30 s alone on the machine. Later
  commits change records and this README alone.
- The hold repair's retry on DRT-1231 (`flow/hold_eco.tcl`) repeats the
  repair round's (`flow/eco.tcl`) in shape. Moving both into
  `flow/eco_common.tcl` changes the content stamps of the round and the
  hold repair, so the signed-off layout would have to be rebuilt from
  the round on; it is left for the next layout run.
- The detailed route in parts (`ROUTE_IN_PARTS=1`) does not serve at
  full size (`route-8`): each part's new session met DRT-1231 at pins
  that the part before had routed, and the INCR step that begins each
  part checks every window and took about as long as a pass. The make
  routes in one session, which took 2 h 22 min on this machine
  (`route-9`). The same route took 5 h 54 min in `route-7`, pass for pass
  with the same violations, on an earlier build machine.
- The global route of release 1.0.1 needs 29 of its 30 extra iterations
  and is near capacity in the spine; the hold leftovers' buffers after it
  cannot be routed incrementally (GRT-0116), so the stage keeps its
  database and leaves 8 endpoints (-29.6 ps at FF) to the repair round.
- The busy repair enters the layout as an ECO on the routed database,
  because the layout was routed before it. A full run from the delivered
  RTL would not need it; `make` keeps the ECO path so that it rebuilds the
  layout that is signed off. Its seven cells are placed after the round's
  timing repair and are timed only after the route, where sign-off
  passes.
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
the sign-off run's figures to `runs/signoff.csv`. From a clean checkout on
14 threads it reached the global route in 1 h 3 min and the routed
database 2 h 22 min later (`route-9`); the repair round took 32 minutes
and the hold repair 20 (`eco-8`), the final stage 7 and the steps after
it about 20 (`signoff-5`), about 4 h 45 min in all. On an earlier build
machine the same detailed route took 5 h 54 min (`route-7`). A make
started again goes on from the last stage written. `make grt` includes `make grt-hold`,
which buffers the global route's hold leftovers in a session of its own. `make views` writes the GDS, abstract LEF,
netlist, SPEF, SDC and Liberty at SS and at FF into `build/views`, each
Liberty view in a session with one corner loaded.

The project needs the installed tools of the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off tool. Only a `SIGNOFF PASS` from
`signoff run signoff/vdsp.toml` is signed off.
