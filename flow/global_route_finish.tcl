source [file join [file dirname [info script]] supply_connect.tcl]

# hold leftovers
# Repair leaves endpoints that a detailed route keeps (route-2: -57 ps at
# FF on the gather arbiter's scan links), and each of them would cost a
# routed repair round with a full detailed route. They are buffered here,
# and then legalized and routed globally as the flow does after its own
# repair. At this point of the stage the first timing query stopped the
# tool with EST-0104 (inconsistent parasitics state), in two builds, so the
# parasitics are estimated again first. Should the loop stop all the same,
# the stage goes on without it, legalizes what it added, and says so; the
# routed repair round then has the hold leftovers to do.
source [file join [file dirname [info script]] hold_leftovers.tcl]
estimate_parasitics -global_routing
if {[catch {repair_hold_leftovers grt} err]} {
    puts "grt: the hold leftover loop stopped, and the routed repair round takes its place: $err"
}
if {[llength [get_cells -quiet hold_grt*]]} {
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
