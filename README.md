# Snowdrift-VDSP

Snowdrift-VDSP is the vision vector DSP core of the camera processor, hardened
as one ASAP7 macro at 900 MHz. It is a VLIW core with a 256-bundle program
store, sixteen 8-bit MAC lanes with 24-bit accumulators, a sixteen-lane ALU, a
flip-flop vector register file (sixteen 128-bit entries, five read and three
write ports, full bypass) and an 8 KiB scratchpad of eight word-interleaved
banks with unaligned loads, gathers and scatters. Tiles and configuration
packets arrive on a 128-bit AXI4-Stream from the ISP, and results leave on a
128-bit AXI4-Stream to the NoC bridge.

![routed design](runs/route-3.png)

The routed design of run `route-3` (M3, M4 and M7 of the GDS): the
program store stands at the west end, the eight banks along the north edge,
the lane columns south of them and the central units in the middle.

## Status

**Not signed off, and release 1.0 is not made.** The last full sign-off run
is `signoff-2`, on the final database of `route-3` (stages to global route
from commit f309423, detailed route, repair round and final stage from
commit 61fceb5, with `ECO_REROUTE=0`), and it ended `SIGNOFF FAIL`. The
repair round's two threshold swaps left seven nets without wires, so that
database is open, and its extraction had rewritten every wire, which
sign-off counts as router-rule and DRC violations (see Open). The repair
round with rerouting has run on `route-3`'s routed database (`eco-3`,
commit b3640f2): 0 router violations, and in its own session setup
+0.5 ps at SS, hold +3.9 ps at FF, clock slew 50.7 ps at TT and the port
registers within 47.1 ps of their mean, with 12 pins over the slew
limit. `make signoff` is running on that database; it has not yet run
end to end. Whatever a
complete run does not meet will not reach `SIGNOFF PASS` either: the cell
count and the outline's aspect ratio miss their targets by construction,
and the clock tree misses its skew and insertion budgets (see Open).

## Targets and results

Each figure names its run; the runs and their records are in `runs/`, and
every miss stands in `signoff/pending` or in the Open list below.
`signoff-1` is routed and extracted (commit 87ecfff); `route-3` is the
release build at global route, with the global route parasitics (commit
f309423); `signoff-2` is the full sign-off run of its final database
(commit 61fceb5), in which seven nets have no wires.

| Target | Specification | `signoff-1`, routed | `route-3`, global route | `signoff-2`, routed |
|---|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup -61.6 ps, 28 endpoints, missed | setup +15.4 ps, 0 endpoints under zero, sign-off's constraints with the slow corner alone (+7.0 ps in the flow's session) | +1.0 ps, not taken as met: the stall register's output net is open (-32.6 ps routed before the swaps) |
| hold at SS and FF | no violation | -9.3 ps at FF on 23 scan links, missed | +1.9 ps at FF with the fast corner alone (+5.6 ps in the flow's session), after `make grt-hold` | -30.0 ps at FF on 7 endpoints, -7.4 ps at TT, missed |
| shift mode | 100 MHz | setup met after a constraint fix on `rst_n` (-3.54 ns before) | not measured | setup +820 ps, hold as the functional mode |
| MACs per cycle | 16 | 16.0 (bench `workload`) | same RTL | 16.0 |
| vector loads per cycle | 1 | 1.0 (bench `workload`) | same RTL | 1.0 |
| load-to-use | at most 5 cycles | 5 (bench `load_use`) | same RTL | same RTL |
| gather | 1 cycle without conflicts, 8 at worst | 1 to 8 (bench `gather_stall`) | same RTL | same RTL |
| placed cells | about 50,000 | 77,929, missed | 78,512, missed | 78,512, missed |
| outline | about 4:1 at 46% starting utilization | die 330.48 x 87.48 um (3.78:1), core 3.90:1, 46.1% at floorplan | same outline, 46.2% | same outline |
| signal layers | M1 to M7, M8 and M9 power only | held | held by the floorplan check | held |
| DRC, LVS, antennas | clean | 0 router violations, DRC and LVS passed; the kit has no antenna rules | not routed | 7 open nets, 39,868 router-rule violations, 22,169 DRC markers, missed |
| SLVT share | at most 25% of cells | 0.8% | 1.1% | not measured |
| static IR drop | at most 2% per rail | 1.85% (13.0 mV), on the SRAMs' stated powers | not run | 1.85% (13.0 mV), same basis |
| clock tree | plan budgets: skew 100 ps, insertion 550 ps, SRAM skew 60 ps | skew 263.7 ps, insertion 646.2 ps, SRAM skew 167.0 ps at SS, missed | skew 196.0 ps, insertion 709.1 ps, missed; SRAM skew 54.2 ps, met (SS) | sign-off's skew figure 202.3 ps, missed; clock slew at TT 94.9 ps against 60, port skew 66.6 ps against 55.6, missed |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same RTL and bench | 100%, 99.3% |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | same RTL and bench | 100%, 100% |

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
read-back check (`make check-views`, 65 of 65 items on the clock tree
database of the closure build), the integration notes
(`doc/integration.rst`), the scan shift simulation through all 16 chains,
and the first full sign-off run.

RTL freeze was declared at commit e2262ba. One RTL change followed, at the
cause of `signoff-1`'s setup miss: every lane keeps its own copy of the stall
register (commit 8890156), with an assertion that the copies agree
(`runs/stall-copies.rst`). The core width is held at its freeze value
(`flow/outline.tcl`).

Changed since the routed database of `signoff-1`, each judged at global
route (`route-2`, `route-3`) and not yet routed to the end:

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
  nets, one retry).
  `ECO_REROUTE=0` ends the round after the swaps and names what they
  leave, and stops if the swaps leave nets without wires. The setting
  enters the stage's content stamp, so any later target run without it
  redoes the round with rerouting. With rerouting the round's first
  attempt stopped the tool in a threshold swap (fixed in commit b2488ba),
  the second was cut off with the machine (`route-2`), the third was
  killed out of memory beside a sign-off run (`route-3`), and the fourth
  is `eco-3`.

Open:

- The design is not signed off, `make signoff` has not run end to end, and
  release 1.0 is not made (`runs/signoff-2.rst`).
- Open nets: in `route-3` the routed repair round's two threshold swaps,
  made by `repair_timing`, took the wires off the seven nets of the two
  swapped cells, and the round without rerouting wrote that database. The
  round now stops in that case (commit 2bb61dd), so a closed database
  needs the round with rerouting, whose detailed route has not yet ended
  on this design (killed out of memory beside the sign-off run).
- Router rules and DRC: sign-off counts 39,868 router-rule violations
  (corner spacing on M2 to M7) and 22,169 DRC markers, mostly `V1.M2.EN.2`,
  and 13 database shapes missing from the GDS, where the detailed router
  ended with none. The repair round wrote its database from a session in
  which `extract_parasitics` had rewritten every wire; it now extracts in
  a session of its own (`flow/extract.tcl`), not yet run through sign-off.
- Hold at FF (-30.0 ps), 86 slew pins at SS, the clock slew of one leaf
  net at TT (94.9 ps) and the port skew of `u_stream_out/noc_tlast`
  (66.6 ps against 55.6 ps) in `signoff-2`; the first three are what the
  repair round repairs when it reroutes.
- Clock tree: skew 196.0 ps and insertion 709.1 ps at SS with global route
  parasitics (`route-3`), against budgets of 100 ps and 550 ps. Routing
  lengthens the branches unevenly, and the balancing buffers that the
  tree stage adds carry long wires (`route-2`). Three attempts are on
  record: the stock tree (`cts-1`, `cts-2`), the clock held to M5 to M7
  (`grt-2`, did not converge) and balancing by branch (`cts-3`).
  Balancing again on the global routes stopped the tool inside
  `insert_buffer` (`cts-3`).
- The placed cell count (78,512 in `route-3`) is about 57% over the
  requirements' estimate of 50,000; no setting of `VREG_COUNT` reaches it
  (`doc/plan.rst`, Units).
- The die is 3.78:1, under the 3.8 that the project took for "about 4:1",
  because the program store could not be routed turned (`dr1-trial-route`).
- The views carry no on-chip variation; `doc/integration.rst` gives the
  margin. Their figures there are still those of `route-1`; the views of
  `route-3`'s final database were written and read back (`make
  check-views`, 65 of 65 items), but that database is open.
- Sign-off's IR drop and power count the SRAMs twice: their models' power
  tables (42.5 mW in `signoff-2`) and the stated powers that the locked
  limits add (14.5 mW) make the 57.0 mW of macro power it reports.
- The flow's own session and a session with one corner loaded from the
  written parasitics disagree at global route (`route-2`: +0.1 against
  -24.8 ps); the setup margin of `route-3` covers it, but its cause is not
  found.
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
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `scripts/` | the project's own checks |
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
shift simulation of the placed netlist. On a machine with nothing else
running it took 42 minutes (2,543 s) with 8 threads for the flow; its
longest step is global placement, which took 19 minutes on 14 threads in
`route-3`. The flow now gets 14 threads, since the other steps end while it
is still in synthesis; its time on a quiet machine has not been measured
since (a run beside detailed routing took 2 hours 16 minutes).

`make signoff` rebuilds the layout from a clean checkout to GDS (`make
place`, `cts`, `grt`, `route` and `final` are its stages, the repair round
included in `route`). It then runs two lines of steps side by side, with a
log for each step in `build/signoff`: the hand-off views and their
read-back (`make check-views` and its damaged cases), and the full sign-off
followed by the project's own scripts, `make scan-shift` (every chain of
the final netlist), `make targets` (utilization, outline, SLVT share, cell
count, clock skew and insertion delay) and the four-state check on the RTL
and on the final netlist. `make signoff SIGNOFF_ARGS=--record` also writes
the sign-off run's figures to `runs/signoff.csv`. It takes about 5 hours on 14 threads,
about half of it in detailed routing. `make grt` includes `make grt-hold`,
which buffers the global route's hold leftovers in a session of its own. `make views` writes the GDS, abstract LEF,
netlist, SPEF, SDC and Liberty at SS and at FF into `build/views`, each
Liberty view in a session with one corner loaded.

The project needs the installed tools of the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off tool. Only a `SIGNOFF PASS` from
`signoff run signoff/vdsp.toml` is signed off.
