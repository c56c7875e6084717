# Snowdrift-VDSP

Snowdrift-VDSP is the vision vector DSP core of the camera processor, hardened
as one ASAP7 macro at 900 MHz. It is a VLIW core with a 256-bundle program
store, sixteen 8-bit MAC lanes with 24-bit accumulators, a sixteen-lane ALU, a
flip-flop vector register file (sixteen 128-bit entries, five read and three
write ports, full bypass) and an 8 KiB scratchpad of eight word-interleaved
banks with unaligned loads, gathers and scatters. Tiles and configuration
packets arrive on a 128-bit AXI4-Stream from the ISP, and results leave on a
128-bit AXI4-Stream to the NoC bridge.

![routed design](runs/route-1.png)

The routed design of run `route-1` (M3, M4 and M7 of the GDS): the program
store stands at the west end, the eight banks along the north edge, the lane
columns south of them and the central units in the middle.

## Targets and results

Not signed off. The figures are those of the last full sign-off run
(`signoff-1`, layout of commit 87ecfff) unless a row names another run. It
ended `SIGNOFF FAIL`, with slack, clocks and electrical failing and
the 26 other checks passing. Each figure names its run; the runs are in
`runs/`, and every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup -61.6 ps at SS in the functional and capture modes, 28 endpoints, missed | `signoff-1` |
| hold at SS and FF | no violation | +18.4 ps at SS, -9.3 ps at FF on 23 scan links, missed | `signoff-1` |
| shift mode | 100 MHz | setup met after a constraint fix on `rst_n` (-3.54 ns before); hold as above | `signoff-1` |
| MACs per cycle | 16 | 16.0 | `signoff-1` (bench `workload`) |
| vector loads per cycle | 1 | 1.0 | `signoff-1` (bench `workload`) |
| load-to-use | at most 5 cycles | 5 | bench `load_use` |
| gather | 1 cycle without conflicts, 8 at worst | 1 to 8 | bench `gather_stall` |
| placed cells | about 50,000 | 77,929 placed (70,753 at synthesis), missed | `signoff-1` |
| outline | about 4:1 at 46% starting utilization | die 330.48 x 87.48 um (3.78:1, 28,910 um2), core 328.32 x 84.24 um (3.90:1), 46.1% at floorplan, 52.0% placed | `signoff-1`, `make targets` |
| signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and by sign-off's routing check | `signoff-1` |
| DRC, LVS, antennas | clean | 0 router violations, DRC and LVS passed; the kit has no antenna rules | `signoff-1` |
| SLVT share | at most 25% of cells | 0.8% | `make targets` |
| static IR drop | at most 2% per rail | 1.85% (13.0 mV), an estimate on the SRAMs' stated powers | `signoff-1` |
| clock tree | plan budgets: skew 100 ps, insertion 550 ps | routed: skew 263.7 ps, insertion 646.2 ps at SS; clock slew 234 ps at 25 pins, missed. Balanced tree, global route parasitics: skew 145.7 ps, insertion 631.9 ps at SS, missed | `make targets` on `signoff-1`'s layout; `cts-3` (XA) |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff-1` |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff-1` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at `VREG_COUNT` = 16, the
reference model and its generated cases, the self-checking testbench with the
reset cases at the minimum length and the directed stall, tile-table and
interrupt cases, the bench at `VREG_COUNT` 12 and 24 and from random power-up
states, coverage and mutants in CI, the four-state reset check on the RTL and
on gate-level netlists, the constraints of the three modes, the flow to a
routed GDS with no router violation (`route-1`), the hand-off views (`make
views`) and their read-back check (`make check-views`), the integration notes
(`doc/integration.rst`), the scan shift simulation through all 16 chains,
and the first full sign-off run.

RTL freeze was declared at commit e2262ba. One RTL change followed, at the
cause of `signoff-1`'s setup miss: every lane keeps its own copy of the stall
register (commit 8890156), with an assertion that the copies agree. The core
width is held at its freeze value (`flow/outline.tcl`).

Changed since the routed database of `signoff-1`, and not yet routed (the
closure build of commit fa34833 reached the clock tree stage in this
session, run `cts-3`):

- the per-lane stall copies;
- `scan_en` timed in the shift mode, and its hold repaired in the flow;
- a buffer at each `scan_out`, one tie cell for each tie load, slew and
  capacitance repaired with 20% margin;
- the clock tree balanced by branch after it is built: 53 ps of skew and
  506 ps of insertion at SS with placement parasitics, against 113 ps and
  503 ps before;
- M2 and M3 kept half and 60% free at global route, against the detailed
  router's 48,738 first-pass violations of `route-1`;
- the repair round on the routed database as a stage of `make route`
  (`flow/eco.tcl`), which swaps threshold flavours first and reroutes only
  when swaps leave violations.

Open:

- The design is not signed off, and nobody has run `make signoff` end to end.
  The last full sign-off run is `signoff-1`, on the layout of 87ecfff.
- Clock tree: with global route parasitics the balanced tree still has
  146 ps of skew and 632 ps of insertion at SS (run `cts-3`, XA), against
  budgets of 100 ps and 550 ps; routing lengthens the register-file
  branches of lanes 4 to 6 most. Balancing again on the global routes
  stopped OpenROAD with a floating-point exception inside `insert_buffer`
  (`dpl::Opendp::pointOffMacro`).
- The placed cell count (75,755 at the clock tree of the closure build) is
  about 50% over the requirements' estimate of 50,000; no setting of
  `VREG_COUNT` reaches it (`doc/plan.rst`, Units).
- The die is 3.78:1, under the 3.8 that the project took for "about 4:1",
  because the program store could not be routed turned (`dr1-trial-route`).
- The Liberty views fail the read-back check on clock-to-output: OpenROAD's
  `write_timing_model` leaves the output wire out (up to 15 ps at SS in the
  views of `route-1`), and it declares VDD and VSS as signal pins. The views
  carry no on-chip variation; `doc/integration.rst` gives the margin.
- Sign-off's IR drop and power of `signoff-1` count the SRAMs twice: their
  models' power tables (42.4 mW) and the stated powers (14.5 mW) add to the
  56.9 mW of macro power it reports.
- Not done: the spine's empty south half, the flow report's count of 207
  setup endpoints against sign-off's 28, and a routed repair round.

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
shift simulation of the placed netlist.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make
place`, `cts`, `grt`, `route` and `final` are its stages, the repair round
included in `route`), writes the
hand-off views and reads them back (`make check-views`), runs the full
sign-off and then the project's own scripts: `make scan-shift` (every chain
of the final netlist), `make targets` (utilization, outline, SLVT share,
cell count, clock skew and insertion delay) and the four-state check on the
RTL and on the final netlist. It takes about 4 hours on 14 threads,
most of it in detailed routing. `make views` writes the GDS, abstract LEF,
netlist, SPEF, SDC and Liberty at SS and at FF into `build/views`, each
Liberty view in a session with one corner loaded.

The project needs the installed tools of the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off tool. Only a `SIGNOFF PASS` from
`signoff run signoff/vdsp.toml` is signed off.
