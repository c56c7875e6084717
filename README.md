# Snowdrift-VDSP

Snowdrift-VDSP is the vision vector DSP core of the camera processor, hardened
as one ASAP7 macro at 900 MHz. It is a VLIW core with a 256-bundle program
store, sixteen 8-bit MAC lanes with 24-bit accumulators, a sixteen-lane ALU, a
flip-flop vector register file (sixteen 128-bit entries, five read and three
write ports, full bypass) and an 8 KiB scratchpad of eight word-interleaved
banks with unaligned loads, gathers and scatters. Tiles and configuration
packets arrive on a 128-bit AXI4-Stream from the ISP, and results leave on a
128-bit AXI4-Stream to the NoC bridge.

![placed design](runs/place-upright.png)

The placed design of run `place-upright` (commit 93d12e6): the program store
stands at the west end, the eight banks along the north edge, the lane
columns south of them and the central units in the middle.

## Targets and results

Not signed off. Each figure names its run; the runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup WNS -21.0 ps, TNS -37.9 ps placed, ideal clocks; not yet routed | `place-upright` |
| hold at SS and FF | no violation | -67.9 ps after the first clock tree and hold repair, missed | `cts-1` |
| MACs per cycle | 16 | 16.0 | bench `workload` |
| vector loads per cycle | 1 | 1.0 | bench `workload` |
| load-to-use | at most 5 cycles | 5 | bench `load_use` |
| gather | 1 cycle without conflicts, 8 at worst | 1 to 8 | bench `gather_stall` |
| placed cells | about 50,000 | 69,094 placed (70,762 at synthesis), missed | `place-upright` |
| outline | about 4:1 at 46% starting utilization | core 328.32 x 84.24 um, 3.90:1, 46.1% at floorplan (48.3% placed) | `place-upright` |
| signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check | `place-upright` |
| global-route overflow | none | 0 | `place-upright` |
| SLVT share | at most 25% of cells | 0% before repair | `place-upright` |
| static IR drop | at most 2% per rail | not yet measured | |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at `VREG_COUNT` = 16, the
reference model and its generated cases, the self-checking testbench (eleven
runs, all passing), coverage and mutants, the four-state reset check, the
constraints of the three modes, and the flow through placement with its
floorplan check.

Open:

- The program store could not be routed turned R90 (run `dr1-trial-route`),
  so it stands upright at the west end of an 84.24 um tall core, 3.90:1. The
  clock tree, routing, GDS, the hand-off views and the full sign-off run are
  the next work; the stage targets and hook scripts exist but no routed
  database has been built yet. The first clock tree (run `cts-1`) met setup
  by sizing, but hold repair failed with 14,777 buffers, because the stock
  tree put the registers 236 ps from the clock gates' pins.
- RTL freeze is not declared.
- The placed cell count is about 40% over the requirements' estimate of
  50,000; no setting of `VREG_COUNT` reaches it (`doc/plan.rst`, Units).
- The worst placed paths run through the 16-bit ALU of a lane pair and the
  register-file bypass in one cycle.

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
placement with the floorplan check and the early sign-off run. `make place`,
`make cts`, `make route` and `make final` build the layout stage by stage.

The project needs the installed tools of the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off tool. Only a `SIGNOFF PASS` from
`signoff run signoff/vdsp.toml` is signed off.
