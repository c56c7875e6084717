set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ROUTE_DATABASE)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $platform/fastroute.tcl

# congestion of the placed design, before the clock tree
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(ROUTE_REPORT)
