set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner only, as sign-off times one corner at a time
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TIMING_DATABASE)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "constraints"
check_setup -verbose
puts ""
report_wns
report_tns
report_worst_slack -min
puts ""

# worst paths, one per endpoint, grouped by the units at both ends
proc unit_of {name} {
    if {[regexp {^(gen_\w+)\\?\[\d+\\?\]\.(u_\w+)} $name -> generate instance]} {
        return "$generate\[*\].$instance"
    }
    if {[regexp {^(u_\w+)} $name -> instance]} {
        return $instance
    }
    return top
}

proc stage_of {name} {
    regsub {\\?\[\d+\\?\]} $name {[*]} name
    regsub {(_reg)?(\\?\[\d+\\?\])*(\$\S*)?/\w+$} $name {} name
    return $name
}

set groups {}
set stages {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    foreach {table key} [list groups "[unit_of $from] -> [unit_of $to]" \
                             stages "[stage_of $from] -> [stage_of $to]"] {
        if {[dict exists [set $table] $key]} {
            lassign [dict get [set $table] $key] count worst
            dict set $table $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set $table $key [list 1 $slack]
        }
    }
}

foreach {title table} {"failing endpoints by unit" groups "failing endpoints by register stage" stages} {
    puts $title
    puts [format "%10s %9s  %s" endpoints "worst ps" path]
    set rows {}
    dict for {key value} [set $table] {
        lappend rows [list $key {*}$value]
    }
    foreach row [lrange [lsort -real -index 2 $rows] 0 39] {
        lassign $row key count worst
        puts [format "%10d %9.1f  %s" $count $worst $key]
    }
    puts ""
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
