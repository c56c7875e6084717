source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# isp stream
set isp_inputs [get_ports {isp_tdata* isp_tvalid isp_tlast isp_tuser*}]
set_input_delay {*}$outside -max $input_delay $isp_inputs
set_input_delay {*}$outside -min 0 $isp_inputs
set_output_delay {*}$outside -max $output_delay [get_ports isp_tready]
set_output_delay {*}$outside -min 0 [get_ports isp_tready]

# noc stream
set noc_outputs [get_ports {noc_tdata* noc_tvalid noc_tlast noc_tuser}]
set_output_delay {*}$outside -max $output_delay $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs
set_input_delay {*}$outside -max $input_delay [get_ports noc_tready]
set_input_delay {*}$outside -min 0 [get_ports noc_tready]

# interrupt
set_output_delay {*}$outside -max $output_delay [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]

# scan and test
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $input_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous to core_clk and enters through reset_sync (directly to
# the reset registers in test mode), so it has no input delay and is bounded
# by one functional period in every mode.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to core_clk, being asynchronous to it
set_false_path -hold -from [get_ports rst_n]
