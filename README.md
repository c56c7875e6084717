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

Not signed off. The first full sign-off run (`signoff-1`, layout of commit
87ecfff) ended `SIGNOFF FAIL`, with slack, clocks and electrical failing and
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
| clock tree | plan budgets: skew 100 ps, insertion 550 ps | skew 263.7 ps, insertion 646.2 ps at SS; clock slew 234 ps at 25 pins, missed | `make targets`, `signoff-1` |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff-1` |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff-1` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at `VREG_COUNT` = 16, the
reference model and its generated cases, the self-checking testbench, coverage
and mutants in CI, the four-state reset check, the constraints of the three
modes, the flow to a routed GDS with no router violation, the hand-off views
(`make views`), the scan shift simulation through all 16 chains of the final
netlist, and the first full sign-off run.

RTL freeze is declared at commit e2262ba: the first route called for no RTL
change. The outline figures are in `doc/plan.rst` (Floorplan, RTL freeze).

Open:

- The clock tree is the main cause of the timing misses. It is built
  against a clock wire on M5, and once routed it is 40% slower and its
  skew reaches 264 ps at SS (run `route-1`). Setup misses by 61.6 ps on the
  stall broadcast to the clock-gate enables, hold by 9.3 ps at FF on scan
  links, 25 flip-flops see a clock slew of 234 ps, and 426 signal pins are
  over Liberty's slew limit. No repair ran after detailed routing. A repair
  round on the routed database (`make eco`, run `eco-1`) closes setup and
  hold by estimate, but its detailed route did not finish.
- The routed database predates the buffer that stitching now puts at each
  `scan_out` (sign-off's port buffer check). A `make signoff` from this
  commit rebuilds the layout with it.
- The placed cell count is 56% over the requirements' estimate of 50,000;
  no setting of `VREG_COUNT` reaches it (`doc/plan.rst`, Units).
- The program store could not be routed turned R90 (run `dr1-trial-route`),
  so it stands upright and the die is 3.78:1.
- Power (76.0 mW on the workload) and IR drop rest on the SRAMs' stated
  powers and typical-only timing views, and are estimates.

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

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the four-state reset check, and the flow through
placement with the floorplan check, the early sign-off run and the scan
shift simulation of the placed netlist.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make
place`, `cts`, `grt`, `route` and `final` are its stages), writes the
hand-off views, runs the full sign-off and then the project's own scripts:
`make scan-shift` (every chain of the final netlist), `make targets`
(utilization, outline, SLVT share, cell count, clock skew and insertion
delay) and the four-state check. It takes about 4 hours on 14 threads,
most of it in detailed routing. `make views` writes the GDS, abstract LEF,
netlist, SPEF, SDC and Liberty at SS and at FF into `build/views`, each
Liberty view in a session with one corner loaded.

The project needs the installed tools of the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off tool. Only a `SIGNOFF PASS` from
`signoff run signoff/vdsp.toml` is signed off.
