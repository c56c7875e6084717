set label $::env(ECO1_TIMING_LABEL)
set mode $::env(ECO1_TIMING_MODE)

define_corners slow fast
foreach lib $::env(ECO1_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO1_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO1_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO1_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO1_TIMING_SPEF)
}

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco1 timing %s %s %s: setup %.1f ps, hold %.1f ps" $label $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
puts "eco1 timing $label $mode: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold violations, [sta::max_slew_violation_count] slew violations"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
