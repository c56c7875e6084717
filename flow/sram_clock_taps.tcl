# SRAM clock taps on the routed database
# The tree stage hangs each SRAM's clock buffer on the register tree's tap
# that brings the SRAM closest to 40 ps ahead of the flip-flops, judged with
# placement parasitics (clock_tree_repair.tcl). Routed, the arrivals move
# apart: in signoff-3 the SRAM clock skew at SS was 60.3 ps against the
# plan's 60 ps, and bank 3's two pins were the late ones, because its
# buffer's input arrived at 454.8 ps against 402.7 to 437.1 ps at the other
# eight buffers. The repair round reads the arrivals from the routed
# parasitics and moves the input of the buffer that sets the spread to
# another tap of the register tree within reach, where that narrows the
# spread. A tap's arrival is read at its load nearest to the buffer, and the
# buffer's own stage is kept. On the global route database of the release
# build, this estimate came within 11 ps of a new global route estimate for
# each of the nine buffers moved to a tap 11 to 50 um away (run sram-taps).
#
# sram_clock_retap plans the moves and returns them as {buffer new_net
# old_net estimate distance} lists, and sram_clock_apply makes them. The old
# nets' wires end on the buffer's pin, so the caller rips them up as well.

# arrivals: late at the slow corner and early at the fast corner, in the
# library's unit (ps), of a pin named as the database names it
proc sram_clock_arrival {pin_name} {
    set pin [get_pins $pin_name]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# SRAM clock pins with the buffer that drives each, as
# {buffer {pin ...}} pairs
proc sram_clock_buffers {} {
    set block [ord::get_db_block]
    set buffers [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            set iterm [$inst findITerm [get_property $pin name]]
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                error "sram_clock_taps: [$inst getName]/[get_property $pin name] is not driven by a clock buffer"
            }
            dict lappend buffers $driver "[$inst getName]/[get_property $pin name]"
        }
    }
    if {![dict size $buffers]} {
        error "sram_clock_taps: no SRAM clock pin found"
    }
    return $buffers
}

# The register tree's nets below the clock port, reached through buffers
# only and so never gated, without the SRAM clock nets themselves.
proc sram_clock_tap_nets {port sram_buffers} {
    set block [ord::get_db_block]
    set taps {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend taps $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $sram_buffers $inst]} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $taps
}

# spread of a list of {late early} arrivals, as {slow fast}
proc sram_clock_spread {arrivals} {
    set spread {}
    foreach index {0 1} {
        set values [lmap entry $arrivals {lindex $entry $index}]
        lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    return $spread
}

proc sram_clock_report {label} {
    set arrivals {}
    dict for {buffer pins} [sram_clock_buffers] {
        foreach pin $pins {
            lappend arrivals [sram_clock_arrival $pin]
        }
    }
    lassign [sram_clock_spread $arrivals] slow fast
    puts [format "eco SRAM clock skew %s: %.1f ps late at slow, %.1f ps early at fast, %d pins" \
        $label $slow $fast [llength $arrivals]]
    return [list $slow $fast]
}

# One buffer is moved at a time, the one whose pins lie farthest from the
# others' mean, while the spread at either corner exceeds three quarters of
# the budget and the move narrows the larger of the two by at least 5 ps.
# Each buffer is tried once at most. The arrivals are read once, before any
# move, and a moved buffer's pins take their estimate, because the moved
# nets have no parasitics until the round estimates them again.
proc sram_clock_retap {port budget reach {gain 5.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set threshold [expr {0.75 * $budget}]
    set buffers [sram_clock_buffers]
    set taps [sram_clock_tap_nets $port $buffers]
    set arrivals [dict create]
    dict for {buffer pins} $buffers {
        dict set arrivals $buffer [lmap pin $pins {sram_clock_arrival $pin}]
    }
    set tried {}
    set moves {}
    while {1} {
        set spread [sram_clock_spread [concat {*}[dict values $arrivals]]]
        if {[tcl::mathfunc::max {*}$spread] <= $threshold} break

        # the buffer farthest from the others' mean, at either corner
        set worst ""
        set worst_distance -1
        dict for {buffer list} $arrivals {
            if {[lsearch -exact $tried $buffer] >= 0} continue
            set others [concat {*}[dict values [dict remove $arrivals $buffer]]]
            foreach index {0 1} {
                set values [lmap entry $others {lindex $entry $index}]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                foreach entry $list {
                    set distance [expr {abs([lindex $entry $index] - $mean)}]
                    if {$distance > $worst_distance} {
                        set worst_distance $distance
                        set worst $buffer
                    }
                }
            }
        }
        if {$worst eq ""} break
        lappend tried $worst
        set others [concat {*}[dict values [dict remove $arrivals $worst]]]

        # the buffer's stage at each corner, from its input to its pins
        set input [$worst findITerm A]
        set input_arrival [sram_clock_arrival "[$worst getName]/A"]
        set stages [lmap entry [dict get $arrivals $worst] {
            list [expr {[lindex $entry 0] - [lindex $input_arrival 0]}] \
                [expr {[lindex $entry 1] - [lindex $input_arrival 1]}]
        }]
        lassign [$input getAvgXY] ok x y

        # candidate taps: the load nearest to the buffer on each tap net
        # within reach
        set best ""
        set best_spread [tcl::mathfunc::max {*}$spread]
        foreach net $taps {
            if {$net eq [$input getNet]} continue
            set nearest ""
            set nearest_distance $reach
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] ok load_x load_y
                set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$distance <= $nearest_distance} {
                    set nearest $iterm
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} continue
            set tap [sram_clock_arrival "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"]
            set estimate [lmap stage $stages {
                list [expr {[lindex $tap 0] + [lindex $stage 0]}] [expr {[lindex $tap 1] + [lindex $stage 1]}]
            }]
            set trial_spread [tcl::mathfunc::max {*}[sram_clock_spread [concat $others $estimate]]]
            if {$trial_spread < $best_spread - $gain} {
                set best [list $net $tap $nearest_distance $estimate]
                set best_spread $trial_spread
            }
        }
        if {$best eq ""} {
            puts [format "eco: SRAM clock buffer %s stays on %s: no tap within %.1f um narrows the spread\
                by 5 ps" [$worst getName] [[$input getNet] getName] [expr {double($reach) / $dbu}]]
            continue
        }
        lassign $best net tap distance estimate
        set old [$input getNet]
        puts [format "eco: SRAM clock buffer %s from %s (input at %.1f ps) to %s (load %.1f um away at\
            %.1f ps): estimated spread %.1f ps" [$worst getName] [$old getName] \
            [lindex $input_arrival 0] [$net getName] [expr {double($distance) / $dbu}] \
            [lindex $tap 0] $best_spread]
        dict set arrivals $worst $estimate
        lappend moves [list $worst $net $old $estimate $distance]
    }
    return $moves
}

proc sram_clock_apply {moves} {
    foreach move $moves {
        lassign $move buffer net old
        set input [$buffer findITerm A]
        if {[$input getNet] ne $old} {
            error "sram_clock_taps: [$buffer getName]/A is no longer on [$old getName]"
        }
        $input disconnect
        $input connect $net
    }
}
