source [file join [file dirname [info script]] supply_connect.tcl]

# hold leftovers
# Repair leaves endpoints that a detailed route keeps (route-2: -57 ps at
# FF on the gather arbiter's scan links), and each of them would cost a
# routed repair round with a full detailed route. They are buffered here,
# and then legalized and routed globally as the flow does after its own
# repair: timing is not read between the incremental route's start and end,
# where the parasitics are inconsistent (EST-0104).
source [file join [file dirname [info script]] hold_leftovers.tcl]
if {[repair_hold_leftovers grt]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach {corner min_max} {fast min slow max} {
        puts [format "grt: worst %s slack at %s after the hold leftovers %.1f ps" $min_max $corner \
            [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]]
    }
}

# global route parasitics, to judge the clock tree with make targets
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
