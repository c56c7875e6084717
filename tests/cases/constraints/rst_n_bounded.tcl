# mode: shift
# expect: rst_n to rst_csr.* has path_delay
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
