include = ["signoff/vdsp.limits.toml", "signoff/vdsp_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/repaired/results/asap7/vdsp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vdsp/base/6_final.odb"
gds = "build/flow/results/asap7/vdsp/base/6_final.gds"

[[fault]]
patch = "tests/faults/irq_without_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
