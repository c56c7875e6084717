source [file join [file dirname [info script]] supply_connect.tcl]

# hold leftovers
# Repair leaves endpoints that a detailed route keeps (route-2: -57 ps at
# FF on the gather arbiter's scan links), and each of them would cost a
# routed repair round with a full detailed route. They are buffered here,
# legalized and routed globally with the rest.
source [file join [file dirname [info script]] hold_leftovers.tcl]
global_route -start_incremental
set hold_buffers [repair_hold_leftovers grt]
if {$hold_buffers} {
    detailed_placement
}
global_route -end_incremental

# global route parasitics, to judge the clock tree with make targets
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
