# Balancing of the built tree
# The tree builder clusters the 426 clock gates as macros, up to four within
# 168 um on one leaf buffer, and balances their branches only coarsely, so the
# gates' own clock pins spread over about 150 ps. Each branch whose
# flip-flops come early gets delay buffers in front of its clock gate, and
# each early ungated leaf net in front of its loads, one buffer a round,
# until every branch is within a stage of the target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_cell BUFx4_ASAP7_75t_L
set balance_rounds 6
set balance_tolerance 8.0
set balance_percentile 0.85
if {![info exists ::clock_balance_parasitics]} {
    set ::clock_balance_parasitics placement
}

proc is_flop {inst} {
    return [string match *DF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# flip-flop clock pins below a net, through buffers but not through gates
proc flops_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# branches: a clock gate with its flip-flops, or the ungated flip-flops of a
# net of the register tree
proc clock_branches {} {
    set block [ord::get_db_block]
    set branches {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        lappend branches [list gate $inst [flops_below $output]]
    }
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend loads $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {[llength $loads]} {
            lappend branches [list leaf $net $loads]
        }
    }
    return $branches
}

set_propagated_clock [all_clocks]
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -$::clock_balance_parasitics
    set branches [clock_branches]
    set means {}
    foreach branch $branches {
        lassign $branch kind object loads
        if {$kind eq "gate"} {
            set mean [mean_arrival $loads]
        } else {
            set pins {}
            foreach iterm $loads {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set mean [mean_arrival $pins]
        }
        lappend means $mean
    }
    set sorted [lsort -real [lsearch -all -inline -not $means {}]]
    # the target is set once, or it would rise with every round
    if {$round == 1} {
        set target [lindex $sorted [expr {int($balance_percentile * [llength $sorted])}]]
    }
    puts [format "clock balance: round %d, %d branches from %.1f to %.1f ps, target %.1f ps" \
        $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]

    set routed [expr {$::clock_balance_parasitics eq "global_routing"}]
    if {$routed} {
        global_route -start_incremental
    }
    set added 0
    foreach branch $branches mean $means {
        if {$mean eq "" || $mean > $target - $balance_tolerance} continue
        lassign $branch kind object loads
        set name clock_balance
        if {$kind eq "gate"} {
            set pin [$object findITerm CLK]
            set group [$object getGroup]
            lassign [$object getLocation] x y
            set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins "[$object getName]/CLK"] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net]
        } else {
            # The buffer stands at the load nearest the loads' centre, so its
            # net stays short and it is never placed over a macro.
            set group [[[lindex $loads 0] getInst] getGroup]
            set centre_x 0.0
            set centre_y 0.0
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set centre_x [expr {$centre_x + double($load_x) / [llength $loads]}]
                set centre_y [expr {$centre_y + double($load_y) / [llength $loads]}]
            }
            set nearest ""
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set x $load_x
                    set y $load_y
                }
            }
            set pins {}
            foreach iterm $loads {
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set buffer [insert_buffer -buffer_cell $balance_cell -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net]
        }
        if {$buffer eq "" || $buffer eq "NULL"} { error "clock balance: no buffer for $kind [$object getName]" }
        set buffer [sta::sta_to_db_inst $buffer]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
        incr inserted
        incr added
    }
    puts "clock balance: round $round added $added buffers"
    detailed_placement
    if {$routed} {
        global_route -end_incremental
    }
    if {!$added} break
}
estimate_parasitics -$::clock_balance_parasitics
puts "clock balance: $inserted buffers in all"
