kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_macs_per_cycle"
min = 16.0

[[goal]]
figure = "bench_loads_per_cycle"
min = 1.0

# outline of release 1.0, unchanged by the change: die 330.48 x 87.48 um
[[goal]]
figure = "die_area_um2"
min = 28900.0
max = 28920.0
