set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]
set platform $::env(FLOW_HOME)/platforms/asap7

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_common.tcl

proc report_round {label} {
    report_slacks eco $label
    report_checks -path_delay max -scenes slow -fields {slew cap fanout}
    report_checks -path_delay min -scenes fast -fields {slew cap fanout}
    report_check_types -max_slew -violators
}

# libraries and design
read_corner_libs
timed read_db $input

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
source [file join [file dirname [info script]] final_layers.tcl]

# The layout's netlist lacks the fill's busy repair (busy_repair.tcl), so
# every round makes it.
source $script_dir/busy_repair.tcl
set busy_repair_due 1

# Estimates of the changed nets
# The round times the nets that it changes on the global route's estimate,
# and every other net on its extracted parasitics. On eco-3's routed
# database, the extracted slew of the 1,084 nets at 200 ps or more at SS
# was 1.15 times the platform's estimate in the median, 1.47 times at the
# 99th percentile and up to 1.66 times (run eco-4); the routed nets carry
# 170 to 300 vias and the coupling of dense columns. With the signal
# layers' resistance 1.2 times and their capacitance 1.5 times the
# platform's, the extracted slew was at most 1.15 times the estimate, and
# 1.03 times at the 99th percentile, so the round estimates with those
# layers and repairs slew with a margin of 10% (below).
set estimate_scale_r 1.2
set estimate_scale_c 1.5
source [file join [file dirname [info script]] estimate_layers.tcl]
set_dont_use $::env(ECO_DONT_USE)

# timing of the routed input
extract $input ${stem}_input.spef
report_round before

# clock slew at the typical corner, in a session of its own (clock_slew.tcl)
proc clock_slew {odb spef list} {
    set ::env(CLOCK_SLEW_ODB) $odb
    set ::env(CLOCK_SLEW_SPEF) $spef
    set ::env(CLOCK_SLEW_SDC) $::env(ECO_SDC)
    set ::env(CLOCK_SLEW_LIBS) $::env(ECO_TYPICAL_LIBS)
    set ::env(CLOCK_SLEW_OUT) $list
    set log [file rootname $list].log
    exec openroad -no_init -exit -threads $::env(ECO_THREADS) $::script_dir/clock_slew.tcl > $log 2>@1
    set summary [exec grep {^clock_slew:} $log]
    puts "eco $summary"
    set file [open $list]
    set nets [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $nets ""]
}
set ::env(CLOCK_SLEW_LIMIT) 60.0
set ::env(CLOCK_SLEW_MARGIN) 5.0
set clock_nets [clock_slew $input ${stem}_input.spef ${stem}_clock_slew_input.txt]

# Clock arrivals of the port registers
# Sign-off holds the clock pins of the registers on port paths to within 5%
# of the period of their mean, at every corner. The tree's balancing step
# delays early branches towards a target of the whole tree, so a branch of
# port registers can end up late against the other port registers (route-3:
# the output registers of the stream to the NoC, behind one balancing
# buffer). A balancing buffer whose port registers lie more than half that
# limit from the mean, and would lie nearer the mean without it, is taken
# out. The slow corner gives the late arrivals, the fast corner the early
# ones, both from the session's parasitics.
set port_skew_limit [expr {0.05 * [get_property [lindex [all_clocks] 0] period]}]
proc port_registers {} {
    set pins {}
    foreach port [get_ports {isp_* noc_* irq rst_n}] {
        if {[get_property $port direction] eq "output"} {
            set found [get_fanin -to $port -startpoints_only -flat]
        } else {
            set found [get_fanout -from $port -endpoints_only -flat]
        }
        foreach pin $found {
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            if {![string match *DF* [get_property $inst ref_name]]} continue
            lappend pins [get_full_name $inst]/CLK
        }
    }
    return [lsort -unique $pins]
}
proc port_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set p [get_pins [escape $pin]]
        lappend arrivals [list $pin [get_property $p arrival_max_rise] [get_property $p arrival_min_rise]]
    }
    return $arrivals
}
proc port_skew_report {label pins} {
    set arrivals [port_arrivals $pins]
    foreach index {1 2} corner {slow fast} {
        set sum 0.0
        foreach entry $arrivals {
            set sum [expr {$sum + [lindex $entry $index]}]
        }
        set mean [expr {$sum / [llength $arrivals]}]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach entry $arrivals {
            set deviation [expr {abs([lindex $entry $index] - $mean)}]
            if {$deviation > $worst} {
                set worst $deviation
                set worst_pin [lindex $entry 0]
            }
            if {$deviation > $::port_skew_limit} {
                incr over
            }
        }
        puts [format "eco port skew %s %s: %d port registers, mean %.1f ps, worst %.1f ps at %s,\
            %d over %.1f ps" $label $corner [llength $arrivals] $mean $worst $worst_pin $over $::port_skew_limit]
    }
    return $arrivals
}
proc escape {name} {
    return [string map {\[ \\[ \] \\]} $name]
}
proc port_skew_buffers {pins} {
    set arrivals [port_arrivals $pins]
    set means {}
    foreach index {1 2} {
        set sum 0.0
        foreach entry $arrivals {
            set sum [expr {$sum + [lindex $entry $index]}]
        }
        lappend means [expr {$sum / [llength $arrivals]}]
    }
    set buffers [dict create]
    foreach entry $arrivals {
        set pin [get_pins [escape [lindex $entry 0]]]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        if {![string match clock_balance* [get_full_name $inst]]} continue
        set input [get_pins -of_objects $inst -filter "direction==input"]
        set now [lrange $entry 1 2]
        set without [list [get_property $input arrival_max_rise] [get_property $input arrival_min_rise]]
        set late 0
        set nearer 1
        foreach a $now b $without mean $means {
            if {abs($a - $mean) > $::port_skew_limit / 2} {
                set late 1
            }
            if {abs($b - $mean) >= abs($a - $mean)} {
                set nearer 0
            }
        }
        if {$late && $nearer} {
            dict set buffers [get_full_name $inst] 1
        }
    }
    return [dict keys $buffers]
}
set port_pins [port_registers]
if {![llength $port_pins]} {
    error "eco: no port register found"
}
port_skew_report before $port_pins
set port_buffers [port_skew_buffers $port_pins]
puts "eco: [llength $port_buffers] balancing buffers late on port registers: $port_buffers"

# SRAM clock taps (sram_clock_taps.tcl): the plan's SRAM clock skew budget
# is 60 ps at SS and FF, and a buffer is moved to another tap of the
# register tree within 50 um of it.
source [file join [file dirname [info script]] sram_clock_taps.tcl]
sram_clock_report before
set sram_moves [sram_clock_retap clk 60.0 [expr {round(50 * [[ord::get_db_block] getDbUnitsPerMicron])}]]

# incremental global route
# The guides of the routed database give the incremental global router its
# starting routes. Changed nets are estimated from those routes while every
# other net keeps its extracted parasitics, so the SPEF is read again after
# the estimate. The router must hold its routes before any cell changes,
# because a master swap calls back into it (a swap before it crashed in
# grt::GlobalRouter::addDirtyNet).
set block [ord::get_db_block]
timed remove_fillers
timed global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    timed read_spef -corner $corner ${stem}_input.spef
}

# flavour swaps
# A cell swapped between threshold flavours keeps its footprint and pins, so
# setup is first repaired by swaps alone, which need no new routing.
proc violations {} {
    return [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
        + [sta::max_slew_violation_count]}]
}

# Nets that had wires before the swaps. Threshold swaps by repair_timing
# on the routed database took the wires off the nets of the swapped cells
# (route-3: two swaps, seven nets without wires), although a plain
# swapMaster keeps them, so those nets go to the detailed router, and a
# round that may not reroute stops.
proc routed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
proc unrouted {nets} {
    set lost {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend lost $net
        }
    }
    return $lost
}
set routed [routed_nets]

if {[sta::endpoint_violation_count max]} {
    timed repair_timing -setup -setup_margin 0 -sequence vt_swap
    report_round swapped
}
set lost [unrouted $routed]
puts "eco: [llength $lost] nets lost their wires in the swaps"
# Threshold swaps keep every wire, so the routed parasitics still hold, and
# the input's SPEF is the output's.
proc write_swapped {} {
    timed filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    write_db $::output
    write_sdc -no_timestamp ${::stem}.sdc
    file copy -force ${::stem}_input.spef ${::stem}.spef
    clock_slew $::output ${::stem}_input.spef ${::stem}_clock_slew.txt
}
if {![violations] && ![llength $clock_nets] && ![llength $port_buffers] && ![llength $sram_moves]
    && ![llength $lost] && !$busy_repair_due} {
    puts "eco: no violations left without new cells, so nothing is rerouted"
    write_swapped
    exit 0
}
# With ECO_REROUTE = 0 the round ends after the swaps, and names what it
# leaves, because new cells need a second detailed route of the die.
if {!$::env(ECO_REROUTE) && $busy_repair_due} {
    error "eco: rerouting is off (ECO_REROUTE = 0), but the busy repair needs new cells"
}
if {!$::env(ECO_REROUTE) && [llength $lost]} {
    error "eco: rerouting is off (ECO_REROUTE = 0), but [llength $lost] nets lost their wires in the swaps:\
        [lmap net [lrange $lost 0 9] {$net getName}]"
}
if {!$::env(ECO_REROUTE)} {
    puts "eco: rerouting is off (ECO_REROUTE = 0), so [sta::endpoint_violation_count max] setup,\
        [sta::endpoint_violation_count min] hold and [sta::max_slew_violation_count] slew\
        violations, [llength $clock_nets] clock nets over the typical clock slew limit and\
        [llength $sram_moves] SRAM clock buffers on late taps are left"
    write_swapped
    exit 0
}

# repair
# Cells swapped above count as unchanged, because their wires still fit.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}

# A clock buffer whose leaf net is over the typical corner's clock slew
# limit moves to the centre of its loads and gets twice the drive. The round
# changes no other clock cell, and names those that it leaves.
# The timer's names carry no escapes, and the database's escape the
# brackets and the slashes inside a flat name, so both are looked up by
# their names without escapes.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}
proc find_plain {objects name} {
    foreach object $objects {
        if {[plain_name [$object getName]] eq $name} {
            return $object
        }
    }
    return NULL
}
foreach line $clock_nets {
    lassign $line net_name driver_name cell slew
    set net [find_plain [$block getNets] $net_name]
    set inst [find_plain [$block getInsts] $driver_name]
    if {$net eq "NULL" || $inst eq "NULL"
        || ![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
        puts "eco: clock net $net_name, $slew ps at typical, is driven by $driver_name ($cell),\
            which the round leaves as it is"
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [$inst getBBox]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - ([$box yMax] - [$box yMin]) / 2}]
    set stronger [dict get {2 BUFx4 3 BUFx6f 4 BUFx8 5 BUFx10 6 BUFx12f 8 BUFx16f 10 BUFx24 12 BUFx24 16 BUFx24
        24 BUFx24} $drive]_ASAP7_75t_$flavour
    # A buffer of a lane group stays inside the group's region, with the
    # stronger cell's width, or the legalizer takes it back out of the other
    # lane's column (eco-3 and its repeat: clock_balance12708 of lane 13, set
    # 27 um into lane 11, went back to its old site).
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set region [lindex [[$group getRegion] getBoundaries] 0]
        set master [[ord::get_db] findMaster $stronger]
        set x [expr {min(max($x, [$region xMin]), [$region xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$region yMin]), [$region yMax] - [$master getHeight])}]
    }
    puts "eco: clock net $net_name, $slew ps at typical: $driver_name from $cell at [$inst getLocation]\
        to $stronger at $x $y"
    $inst setLocation $x $y
    replace_cell [get_cells [escape $driver_name]] $stronger
}

# The balancing buffers found late on port registers are taken out: their
# loads go back onto the buffer's input net.
foreach name $port_buffers {
    set inst [$block findInst $name]
    set source_net [[$inst findITerm A] getNet]
    set buffered_net [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$buffered_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $source_net
        incr loads
    }
    set routed [lsearch -all -inline -not -exact $routed $buffered_net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered_net
    puts "eco: balancing buffer $name taken out, its $loads loads on [$source_net getName]"
}

# Margins: the changed nets are estimated with the scaled layers above,
# whose extracted slew came out up to 15% over the estimate, and eco-3 left
# setup 0.5 ps above zero at the slow corner. So the round repairs slew to
# 10% under the limit and setup to 3 ps above zero. Hold is repaired to
# 5 ps above zero at FF. In eco-7 the route took 10 ps of that margin on 2
# scan-input endpoints (attempt 8), and a margin of 15 ps found 4,823
# endpoints, added 156 hold buffers (2.2% of the cell area) and left the
# incremental global route congested (attempt 9, GRT-0116).
set slew_margin 10
set setup_margin 3
set hold_margin 5
timed repair_design -slew_margin $slew_margin
timed repair_timing -setup -setup_margin $setup_margin -repair_tns 100
timed repair_timing -hold -hold_margin $hold_margin

source [file join [file dirname [info script]] hold_leftovers.tcl]
repair_hold_leftovers eco 30 $hold_margin
report_round repaired
port_skew_report repaired $port_pins

# busy repair
# Its cells come after timing repair, because the estimator stops with
# EST-0104 on a net made by hand while it estimates from global routes,
# and ending and starting the incremental route to give the new nets routes
# left a route tree of an untouched net broken (RSZ-0074 in repair_design).
# The new logic gates the busy net ahead of its two loads. Its worst setup
# path on the routed input, the command clock gate's enable, had 409 ps of
# slack at SS with no wire on the new nets (run eco-7), and the added gates
# only lengthen the hold paths, so it is not repaired here. The global
# router routes its nets with the round's own, and the timing after the
# detailed route includes them.
set patched [dict create]
foreach inst [busy_repair] {
    dict set patched [$inst getName] 1
}
set busy_repair_due 0

# legalize
# Only new and resized cells may move, so every other placed cell is locked
# for the legalizer. New buffers join their lane groups first.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lsearch -exact $busy_repair_cells $inst] >= 0} continue
    if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked"
source [file join [file dirname [info script]] lane_members.tcl]
set movable [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set movable $inst [$inst getLocation]
    }
}
join_lane_regions
timed detailed_placement
report_moves $movable
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The SRAM clock buffers planned above move to their new taps only now,
# after repair and legalization, and the nets that they leave are ripped up
# with the changed nets below. Moved ahead of repair, in the release build's
# round, the incremental global router stopped in repair_timing with
# GRT-0228 (an edge usage of 65535, an underflow); moved here, the round
# passed global_route -end_incremental (run route-4). No repair follows the
# move: bank 3's paths had at least 540 ps of setup slack at SS into the
# bank and 225 ps of hold slack at FF out of it on the routed input, and
# the move made its clock 50.6 ps earlier at SS and 21.5 ps at FF on the
# global route (run sram-taps). The other loads of the two tap nets move
# by the change of one buffer input's load, which the round's setup and
# hold margins are to take in; the timing after the detailed route shows
# what is left.
sram_clock_apply $sram_moves
set sram_old_nets [lmap move $sram_moves {lindex $move 2}]

# reroute
# A net is ripped up when any cell on it is new, resized or moved, or a
# cell of the busy repair, when its set of pins changed (buffering, pin
# swaps, reconnection), and when an SRAM clock buffer left it. A cell that
# was only reconnected keeps the wires of its other nets, whose pins and
# shapes are where they were. In eco-7 the rule that ripped every net of a
# reconnected cell ripped 1,671 routed nets, of which 141 had changed; the
# other 1,530, around the loads of split read-data and register-file nets,
# were in 14,082 of the 20,261 markers of the first routing step.
lassign [rip_up_changed $stem $before $before_pins $patched $sram_old_nets] changed ripped
puts "eco: $changed nets changed, $ripped routed nets ripped up"

timed global_route -end_incremental

# detailed route
# eco_route.tcl routes the ripped nets in a session of its own on the
# written repaired database, which also fills and writes the output. With
# ECO_ROUTE_INCREMENTAL = 1 it routes only the ripped nets and then the
# nets at the markers left (see there); an incremental attempt that leaves
# violations is followed by the router's own schedule, which reroutes
# every net of the die and costs about as much as the route stage.
# The router can stop with DRT-1231 on a pin of a net that the round did not
# touch (a pin without an access point). Those nets' wires are destroyed too
# and the route is run again, up to three times, in a new session each time:
# in eco-4, an attempt stopped 70% into its first pass left its 6,556
# violations in the router, and the next attempt in the same session started
# from them and still had 6,567 after six passes. The pins are read from
# each attempt's log.
if {$output ne $::env(ECO_OUTPUT)} {
    error "eco: the output path was overwritten ($output)"
}
eco_route_inputs $stem $output $routed
set incremental $::env(ECO_ROUTE_INCREMENTAL)
set attempt 1
while {1} {
    write_db ${stem}_repaired.odb
    set log ${stem}_detailed_route_$attempt.log
    set ::env(ECO_ROUTE_INCREMENTAL) $incremental
    if {![catch {timed exec openroad -no_init -exit -threads $::env(ECO_THREADS) \
            $::script_dir/eco_route.tcl > $log 2>@1}]} {
        break
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {$incremental && [regexp {eco_route: (\d+) violations left after \d+ incremental steps} $text -> left]
            && $attempt < 3} {
        puts "eco: the incremental route left $left violations, so the next attempt runs the router's own schedule"
        set incremental 0
        incr attempt
        continue
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt >= 3} {
        puts [exec tail -n 20 $log]
        error "eco: detailed_route stopped in attempt $attempt, see $log"
    }
    set ripped_again 0
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $pin in DRT-1231"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped_again
        }
        puts "eco: DRT-1231 at $pin, net [$net getName] ripped up"
    }
    if {!$ripped_again} {
        error "eco: DRT-1231 in attempt $attempt, but no routed net at its pins"
    }
    incr attempt
}
puts [exec grep {^eco_route} $log]
puts "eco: routed in attempt $attempt"

# timing of the result
write_sdc -no_timestamp ${stem}.sdc
extract $output ${stem}.spef
report_round after
port_skew_report after $port_pins
sram_clock_report after
clock_slew $output ${stem}.spef ${stem}_clock_slew.txt
