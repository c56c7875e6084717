set clock_period 10000
source constraints/clock.tcl

# scan shift: test mode bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# scan shift: scan flops take scan_in and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set input_delay 4000
set output_delay 4000
source constraints/ports.tcl
