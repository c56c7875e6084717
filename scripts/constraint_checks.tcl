set platform $::env(FLOW_HOME)/platforms/asap7

# one corner, SS unless given
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_DATABASE)

# a routed database is timed on its parasitics and its built tree
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(CHECK_SPEF)
    set clock_tree_built 1
}

set failures 0
proc fail {message} {
    puts "constraint check: $message"
    incr ::failures
}

# {pin {margin slack}} of each macro input with a check of the given kind
proc macro_margins {pins delay} {
    set margins {}
    foreach end [find_timing_paths -to $pins -path_delay $delay -endpoint_path_count 1 -group_path_count 100000] {
        if {[$end check_role] ni {setup hold}} continue
        dict set margins [get_full_name [$end pin]] [list [$end margin] [$end slack]]
    }
    return $margins
}

# {endpoint kind} of the constrained paths from rst_n, a kind being
# path_delay or the check's role
proc reset_checks {delay} {
    set checks {}
    foreach end [find_timing_paths -from [get_ports rst_n] -path_delay $delay -endpoint_path_count 1 \
            -group_path_count 1000] {
        set kind [expr {[$end is_path_delay] ? "path_delay" : [$end check_role]}]
        dict set checks [get_full_name [$end pin]] [list $kind [$end slack]]
    }
    return $checks
}

set macro_cells [get_cells -filter "ref_name =~ fake*"]
if {[llength $macro_cells] != 9} {
    fail "[llength $macro_cells] macros in the netlist, not 9"
}
set macro_pins [get_pins -of_objects $macro_cells -filter "direction == input"]
set mode $::env(CHECK_MODE)
read_sdc constraints/$mode.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "constraint check: with the edit $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# rst_n's paths are read ahead of the macro checks, which take the derates off
set late [reset_checks max]
set early [reset_checks min]

# macro checks: 1.10 of the library's, early and late
foreach delay {min max} {
    dict set derated $delay [macro_margins $macro_pins $delay]
}
unset_timing_derate
foreach delay {min max} {
    set plain [macro_margins $macro_pins $delay]
    set checked [dict size [dict get $derated $delay]]
    if {$checked < 1000} {
        fail "$mode $delay: only $checked macro inputs have a check"
    }
    set wrong 0
    set worst ""
    dict for {pin values} [dict get $derated $delay] {
        lassign $values margin slack
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $pin $slack]
        }
        if {![dict exists $plain $pin] || abs($margin - 1.10 * [lindex [dict get $plain $pin] 0]) > 1e-15} {
            if {[incr wrong] <= 3} {
                fail "$mode $delay: $pin has a check of [format %.2f [expr {$margin * 1e12}]] ps,\
                    not 1.10 times the library's"
            }
        }
    }
    puts "constraint check $mode $delay: $checked macro inputs, $wrong without the 1.10 check derate"
    if {$checked} {
        puts [format "constraint check %s %s at %s: worst macro input slack %.1f ps at %s" $mode $delay $corner \
            [expr {[lindex $worst 1] * 1e12}] [lindex $worst 0]]
    }
}

# rst_n: a clocked input with its hold check in the test modes, and
# asynchronous in func, where case analysis leaves only the synchronizer
if {$mode eq "func"} {
    set loads {u_reset_sync/first_stage$_DFF_P_/D}
    set expected {path_delay none}
} else {
    set loads {u_reset_sync/first_stage$_DFF_P_/D rst_early$_DFF_P_/D rst_stream_out$_DFF_P_/D rst_csr$_DFF_P_/D}
    set expected {setup hold}
}
foreach load $loads {
    set found {}
    set slacks {}
    foreach checks [list $late $early] {
        if {[dict exists $checks $load]} {
            lassign [dict get $checks $load] kind slack
            lappend found $kind
            lappend slacks [format %.1f [expr {$slack * 1e12}]]
        } else {
            lappend found none
            lappend slacks -
        }
    }
    puts "constraint check $mode rst_n to $load at $corner: late slack [lindex $slacks 0] ps, early [lindex $slacks 1] ps"
    if {$found ne $expected} {
        fail "$mode: rst_n to $load has [join $found " and "], not [join $expected " and "]"
    }
}
if {$mode eq "func" && [dict size $early]} {
    fail "$mode: rst_n has [dict size $early] hold checks"
}
puts "constraint check $mode rst_n: [dict size $late] late and [dict size $early] early checks"

if {$failures} {
    puts "CONSTRAINT CHECKS FAIL: $failures"
    exit 1
}
puts "CONSTRAINT CHECKS PASS"
