set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]
set platform $::env(FLOW_HOME)/platforms/asap7

proc timed {args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "eco: [lindex $args 0] [lrange $args 1 end] took [expr {[clock seconds] - $start}] s"
}

# Extraction runs in a session of its own (extract.tcl) on a written
# database, because extract_parasitics rewrites the wires of the database
# that it runs on.
set script_dir [file dirname [file normalize [info script]]]
proc extract {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    timed exec openroad -no_init -exit -threads $::env(ECO_THREADS) $::script_dir/extract.tcl \
        > [file rootname $spef]_extract.log 2>@1
    foreach corner {slow fast} {
        timed read_spef -corner $corner $spef
    }
}

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

proc report_round {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco %s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts "eco $label: setup violations [sta::endpoint_violation_count max],\
        hold violations [sta::endpoint_violation_count min],\
        max slew violations [sta::max_slew_violation_count]"
    report_checks -path_delay max -scenes slow -fields {slew cap fanout}
    report_checks -path_delay min -scenes fast -fields {slew cap fanout}
}

# libraries and design
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
timed read_db $input

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
source [file join [file dirname [info script]] final_layers.tcl]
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
# Threshold swaps keep every wire, so the routed parasitics still hold.
proc write_swapped {} {
    timed filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    write_db $::output
    write_sdc -no_timestamp ${::stem}.sdc
    clock_slew $::output ${::stem}_input.spef ${::stem}_clock_slew.txt
}
if {![violations] && ![llength $clock_nets] && ![llength $lost]} {
    puts "eco: no violations left without new cells, so nothing is rerouted"
    write_swapped
    exit 0
}
# With ECO_REROUTE = 0 the round ends after the swaps, and names what it
# leaves, because new cells need a second detailed route of the die.
if {!$::env(ECO_REROUTE) && [llength $lost]} {
    error "eco: rerouting is off (ECO_REROUTE = 0), but [llength $lost] nets lost their wires in the swaps:\
        [lmap net [lrange $lost 0 9] {$net getName}]"
}
if {!$::env(ECO_REROUTE)} {
    puts "eco: rerouting is off (ECO_REROUTE = 0), so [sta::endpoint_violation_count max] setup,\
        [sta::endpoint_violation_count min] hold and [sta::max_slew_violation_count] slew\
        violations and [llength $clock_nets] clock nets over the typical clock slew limit are left"
    write_swapped
    exit 0
}

# repair
# Cells swapped above count as unchanged, because their wires still fit.
set before [dict create]
foreach inst [$block getInsts] {
    set pins [connections $inst]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# A clock buffer whose leaf net is over the typical corner's clock slew
# limit moves to the centre of its loads and gets twice the drive. The round
# changes no other clock cell, and names those that it leaves.
proc escape {name} {
    return [string map {\[ \\[ \] \\]} $name]
}
foreach line $clock_nets {
    lassign $line net_name driver_name cell slew
    set net [$block findNet $net_name]
    set inst [$block findInst $driver_name]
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
    puts "eco: clock net $net_name, $slew ps at typical: $driver_name from $cell at [$inst getLocation]\
        to $stronger at $x $y"
    $inst setLocation $x $y
    replace_cell [get_cells [escape $driver_name]] $stronger
}

timed repair_design
timed repair_timing -setup -setup_margin 0 -repair_tns 100
timed repair_timing -hold -hold_margin 5

source [file join [file dirname [info script]] hold_leftovers.tcl]
repair_hold_leftovers eco
report_round repaired

# legalize
# Only new and resized cells may move, so every other placed cell is locked
# for the legalizer. New buffers join their lane groups first.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked"
source [file join [file dirname [info script]] lane_members.tcl]
timed detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# reroute
# A net is ripped up when any cell on it is new, resized, moved or
# reconnected, which covers pin swaps as well as buffering.
set changed_nets {}
foreach inst [$block getInsts] {
    set pins [connections $inst]
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets $net 1
        }
    }
}
set ripped 0
set ripped_list [open ${stem}_ripped.txt w]
foreach net [dict keys $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        puts $ripped_list [$net getName]
        incr ripped
    }
}
close $ripped_list
puts "eco: [dict size $changed_nets] nets changed, $ripped routed nets ripped up"

timed global_route -end_incremental
write_db ${stem}_repaired.odb

# detailed route
# The router works through every window of the die in its first pass, not
# only around the ripped nets, so this step costs at least as much as the
# route stage. The repaired database is written first, so that the routing
# can be taken up from it.
timed detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [detailed_route_num_drvs] violations left by detailed_route"
set lost [unrouted $routed]
if {[llength $lost]} {
    error "eco: [llength $lost] nets routed in the input have no wires after detailed_route:\
        [lmap net [lrange $lost 0 9] {$net getName}]"
}

timed filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# timing of the result
write_db $output
write_sdc -no_timestamp ${stem}.sdc
extract $output ${stem}.spef
report_round after
clock_slew $output ${stem}.spef ${stem}_clock_slew.txt
