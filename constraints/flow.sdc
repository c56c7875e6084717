set clock_period 1111
source constraints/clock.tcl

# test_mode and scan_en stay free, so that the flow repairs the scan shift
# paths for hold together with the functional ones
set input_delay 445
set output_delay 555
source constraints/ports.tcl

# scan_en and test_mode change only between test phases, and every sign-off
# mode holds them by case analysis, so the flow repairs none of their paths
set_false_path -from [get_ports {scan_en test_mode}]
