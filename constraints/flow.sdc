set clock_period 1111
source constraints/clock.tcl

# test_mode and scan_en stay free, so that the flow repairs the scan shift
# paths for hold together with the functional ones
set input_delay 445
set output_delay 555
source constraints/ports.tcl
