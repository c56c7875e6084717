include = ["signoff/vdsp_eco1.limits.toml", "signoff/vdsp_design.toml"]
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/asap7/vdsp/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/vdsp/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/vdsp/base/6_final.gds"

# The change adds flip-flops to the register tree's leaves and cells and
# wires beside the start cells, so the netlist, the logic, the clock tree and
# the base layers differ from the start by design and are not kept.
[frozen]
start = "build/flow/results/asap7/vdsp/base/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is an ECO on release 1.0's final database: no start cell moves, and the ports, pins and outline stay"

# the ECO's own targets
# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# four flip-flops and about twenty gates, with room for the repair of the new endpoints
[[goal]]
figure = "cells_added"
max = 80

# the changed nets, and the neighbours that the router takes up beside them
[[goal]]
figure = "nets_rerouted"
max = 200

[[fault]]
patch = "eco/faults/irq_fill_stall_without_reset.patch"
command = "make --no-print-directory eco1-xcheck"
says = "XCHECK FAIL"
