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
# In the functional mode rst_n is asynchronous to core_clk and passes
# reset_sync, so it has no input delay and no hold relation to core_clk, and
# it is bounded by one functional period. In capture and shift the
# synchronizer is bypassed and the tester drives rst_n in step with the scan
# clock, so there it is a clocked input with the mode's input delays and its
# hold check. The mode's SDC sets rst_n_timing to asynchronous or clocked.
switch -- $rst_n_timing {
    asynchronous {
        set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
        set_false_path -hold -from [get_ports rst_n]
    }
    clocked {
        set_input_delay {*}$outside -max $input_delay [get_ports rst_n]
        set_input_delay {*}$outside -min 0 [get_ports rst_n]
    }
    default {
        error "ports.tcl: rst_n_timing is '$rst_n_timing', not asynchronous or clocked"
    }
}
