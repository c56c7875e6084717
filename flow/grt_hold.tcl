# Hold leftovers of the global route stage, in a session of their own.
# The flow's repair at global route gives up on a few hold endpoints
# (RSZ-0064), which a detailed route keeps. Inside the stage's own hook the
# first timing query stopped the tool with EST-0104 (inconsistent
# parasitics state), so this session reads the stage's database, buffers
# the leftovers, legalizes the buffers, routes their nets globally and
# writes the database and its parasitics again.
set input $::env(GRT_HOLD_INPUT)
set output $::env(GRT_HOLD_OUTPUT)
set spef $::env(GRT_HOLD_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [info script]]

define_corners slow fast
foreach lib $::env(GRT_HOLD_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(GRT_HOLD_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $input
set ::clock_tree_built 1
read_sdc $::env(GRT_HOLD_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(GRT_HOLD_DONT_USE)
source [file join $here global_route_setup.tcl]
source [file join $here hold_leftovers.tcl]

proc report_worst {label} {
    foreach {corner min_max} {slow max fast min} {
        puts [format "grt-hold %s: worst %s slack at %s %.1f ps" $label $min_max $corner \
            [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]]
    }
    puts "grt-hold $label: setup violations [sta::endpoint_violation_count max],\
        hold violations [sta::endpoint_violation_count min]"
}

# The legalizer is run once on the legal placement before any buffer is
# inserted: insert_buffer in a session without it stopped the tool with a
# floating-point exception in dpl::Opendp::pointOffMacro.
global_route -start_incremental
detailed_placement
estimate_parasitics -global_routing
report_worst before
set added [repair_hold_leftovers grt]
detailed_placement

# The global route is near capacity in the spine, and the incremental route
# of the new buffers' nets can end with congestion that only a new
# negotiation of every net clears (GRT-0116 in route-7). A full route cost
# 143 ps of setup there, so the session ends with status 3 instead, and the
# stage's database stays as it was for the repair round to take the
# endpoints.
if {[catch {global_route -end_incremental} message]} {
    puts "grt-hold: the incremental route of the $added buffers' nets failed ($message)"
    puts "grt-hold: the stage's database is kept without them"
    exit 3
}
estimate_parasitics -global_routing -spef_file $spef
report_worst after
puts "grt-hold: $added buffers"
check_placement -verbose
write_db $output
