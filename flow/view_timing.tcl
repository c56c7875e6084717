# one corner only
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format slack_only
write_timing_model -library_name vdsp_$::env(VIEWS_CORNER) -cell_name vdsp $::env(VIEWS_MODEL)

# write_timing_model builds a clock-to-output table from the arrival at the
# constraints' set_load plus the output buffer's delay curve, pinned at the
# internal wire alone, and gives the pin that wire as capacitance. That
# misses the timer's arrival even at the constraints' own load, and leaves
# out the growth of the wire delay with the load. The tables are measured
# instead, with each load of the model's axis on the port.
set input_paths [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -path_delay max]
if {[llength $input_paths]} {
    error "views: [llength $input_paths] paths from inputs to outputs, which the clock-to-output tables don't cover"
}

set model [open $::env(VIEWS_MODEL)]
set loads {}
foreach {match axis} [regexp -all -inline {index_1\("([^"]*)"\)} [read $model]] {
    foreach load [split $axis ", "] {
        if {$load ne "" && [lsearch -exact -real $loads $load] < 0} {
            lappend loads $load
        }
    }
}
close $model
set loads [lsort -real $loads]
if {![llength $loads]} {
    error "views: the model has no load axis"
}

# nominal, like the rest of the model
unset_timing_derate

set arcs [open $::env(VIEWS_ARCS) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
        POWER { puts $arcs "supply [$bterm getName] primary_power" }
        GROUND { puts $arcs "supply [$bterm getName] primary_ground" }
    }
}
puts $arcs "loads $loads"

foreach load $loads {
    set_load -pin_load $load [all_outputs]

    # OpenSTA keeps the reduced parasitics of a net across a set_load, so the
    # extraction is read again for the new load to reach the wire delay.
    read_spef $::env(VIEWS_SPEF)
    report_worst_slack -max -digits 3

    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
                error "views: no arrival from a rising clock edge at $name ($edge)"
            }
            set delay [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            set slew [$vertex slew $edge max]
            dict lappend measured "$name $edge delay" [format %.5f [sta::time_sta_ui $delay]]
            dict lappend measured "$name $edge transition" [format %.5f [sta::time_sta_ui $slew]]
        }
    }
}
dict for {key values} $measured {
    puts $arcs "arc $key $values"
}
close $arcs
