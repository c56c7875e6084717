set block [ord::get_db_block]

# register tree leaves
# A leaf is a net below the clock port, reached through tree buffers only,
# that clocks flip-flops. Nets that feed clock gates arrive early by the
# gate's own delay, so they are passed over.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks && $driver ne ""} {
        lappend leaves [list $net {*}[$driver getLocation]]
    }
}

# SRAM clock pins onto the nearest leaf
foreach iterm $::sram_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    $iterm connect $nearest
    puts [format "clock tree: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# port budgets against the built tree
# The constraints measure the mean clock arrival once the tree exists, so
# they are read again here, ahead of timing repair.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(CONSTRAINTS_SDC)

puts "clock tree: before repair"
report_clock_skew
foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "clock tree: after repair"
foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
