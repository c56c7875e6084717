set clock_period 1111
source constraints/clock.tcl

# test_mode and scan_en stay free, so that the flow repairs the scan shift
# paths for hold together with the functional ones
set input_delay 445
set output_delay 555
# rst_n is clocked as in capture, so that the flow repairs its hold for the
# test modes; the input delay bounds the functional path as well
set rst_n_timing clocked
source constraints/ports.tcl

# test_mode changes only between test phases, and every sign-off mode holds
# it by case analysis, so the flow repairs none of its paths
set_false_path -from [get_ports test_mode]

# scan_en is timed in the shift mode alone, at the 10 ns shift clock with
# 6 ns left after its input delay. Setup at the functional period would only
# make repair upsize its tree, while hold does not depend on the period and
# is repaired here.
set_false_path -setup -from [get_ports scan_en]
