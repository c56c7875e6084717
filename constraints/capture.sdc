set clock_period 1111
source constraints/clock.tcl

# at-speed capture: test mode bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# at-speed capture: scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

set input_delay 445
set output_delay 555
set rst_n_timing clocked
source constraints/ports.tcl
