include = "signoff/vdsp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/vdsp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vdsp/base/6_final.odb"
gds = "build/flow/results/asap7/vdsp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after floorplan; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

[[fault]]
patch = "tests/faults/irq_without_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
