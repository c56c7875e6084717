source [file join [file dirname [info script]] clock_tree_balance.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps of the register tree
# A tap is a net below the clock port, reached through tree buffers only and
# so never gated, with its driver's place and late arrival.
set_propagated_clock [all_clocks]
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
            lappend taps [list $net {*}[$inst getLocation] $arrival]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            # the tree builder's dummy loads are buffers with a floating output
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}

# mean arrival at the flip-flops, gated ones included
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# SRAM clock buffers
# Each macro gets a buffer of its own beside its clock pins, fed from the tap
# that brings it closest to 40 ps ahead of the flip-flops' mean at SS. Every
# SRAM input needs 55 ps of hold with the derate, and an early macro clock
# covers most of it, which the setup slack of the bank address and data
# stage affords. The tap is chosen twice: first with an estimate of the
# buffer's stage, then with the stage as timed.
proc nearest_tap {taps x y stage target} {
    set chosen ""
    set best 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        if {abs($tap_x - $x) + abs($tap_y - $y) > $::tap_reach} continue
        set error [expr {abs($arrival + $stage - $target)}]
        if {$chosen eq "" || $error < $best} {
            set chosen $tap
            set best $error
        }
    }
    return $chosen
}

set target [expr {$mean - 40.0}]
set ::tap_reach [expr {round(50 * $dbu)}]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach iterm $::sram_clock_pins {
    dict lappend macros [$iterm getInst] $iterm
}
set buffers {}
dict for {macro iterms} $macros {
    set macro_box [$macro getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMax] == [$macro_box xMax]} {
        set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
    } else {
        set x [expr {[$macro_box xMin] - round(1.5 * $dbu) - [$clock_buffer getWidth]}]
    }
    set tap [nearest_tap $taps $x $y 40.0 $target]
    if {$tap eq ""} {
        error "no tap of the register tree within 50 um of [$macro getName]"
    }

    set name "[string map {\\ {} [ _ ] _ . _ / _} [$macro getName]]_clock"
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer [lindex $iterms 0] $x $y $tap]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $buffers {
    lassign $entry buffer iterm x y tap
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set stage [expr {[get_property [get_pins $pin] arrival_max_rise] - [lindex $tap 3]}]
    set tap [nearest_tap $taps $x $y $stage $target]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $tap 0]
}
estimate_parasitics -placement
foreach iterm $::sram_clock_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "clock tree: %s at %.1f ps, target %.1f ps, flip-flops' mean %.1f ps" $pin \
        [get_property [get_pins $pin] arrival_max_rise] $target $mean]
}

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
source [file join [file dirname [info script]] lane_members.tcl]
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
