# mode: capture
# expect: rst_n to rst_early.* and none, not setup and hold
set_false_path -hold -from [get_ports rst_n]
