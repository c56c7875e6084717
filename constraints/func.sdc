set clock_period 1111
source constraints/clock.tcl

# functional mode: reset synchronizer in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

set input_delay 445
set output_delay 555
set rst_n_timing asynchronous
source constraints/ports.tcl
