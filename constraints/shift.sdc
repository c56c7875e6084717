set clock_period 10000
source constraints/clock.tcl

# scan shift: test mode bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# scan shift: scan_en is a data input at the shift clock, so its tree is
# timed to every scan flip-flop and clock gate

set input_delay 4000
set output_delay 4000
set rst_n_timing clocked
source constraints/ports.tcl
