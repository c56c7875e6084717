# Second repair round on the routed database
# It runs the first round's script (eco.tcl) on the first round's output,
# with its legalization step extended as below; everything else, from the
# extraction to the detailed route and its report, is the first round's.
#
# Why a second round: eco-3 (the first round on route-3) left 12 pins over
# the slew limit, on three nets. Two of the nets are driven by buffers that
# its repair_design added on nets that cross lane columns. Such a buffer
# joins no lane group (lane_members.tcl joins a buffer to a lane only when
# all of its nets stay in that lane), and the legalizer keeps a cell out of
# every region whose group it does not belong to. So both buffers went to the
# nearest free site outside the columns: wire18987 to 91.4 x 18.1 um, 32 um
# south of the line from its driver (77.1 x 50.5) to its loads (128.8 to
# 215.4 x 50.5), and wire18986 to the core's bottom row. Repair had judged
# them at the places that it gave them, and nothing timed them again after
# the legalizer had moved them.
#
# The extension: before the legalizer runs, every cell that it may move and
# that belongs to no group joins the nearest lane group, when the group's
# region holds the cell's centre or lies within two channel widths (2.16 um)
# of it, and the cell is moved inside the region's box if it straddles its
# edge. Cells in the spine and along the core's edges stay in no group.
# After the legalizer, the round names the cells moved farthest (moves into
# a region included), and stops if one of them moved more than 20 um,
# because repair's estimate no longer holds for it.
#
# The trial of this round on eco-3's database, up to the detailed route,
# gave 45 new cells. Without the groups they moved up to 23.1 um (a buffer
# beside a full channel). With groups for the cells whose centre lay inside
# a column alone, the legalizer stopped with DPL-0017, naming a locked
# flip-flop, on a new buffer that straddled a column's edge. With the rule
# above, 26 joined a lane and none moved more than 9.8 um (two hold buffers
# beside the program store).
#
# Margins: the nets that the round changes are judged on the global route's
# estimate, the others on their extracted parasitics, and every changed net
# is routed again. eco-3's nets came out up to 23% over the slew limit that
# repair had met on its estimate (with the moves above), and it left setup 0.5 ps above zero at
# the slow corner. So this round repairs slew to 10% under the limit and
# setup to 3 ps above zero; the first round repairs to the limits.

set ::eco_move_limit 20.0
set ::eco_slew_margin 10
set ::eco_setup_margin 3

proc eco_join_lane_regions {} {
    set block [ord::get_db_block]
    set reach [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    set regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![string match lane_* [$group getName]]} continue
        foreach box [$region getBoundaries] {
            lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $regions]} {
        error "eco: no lane region found"
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set distance $reach
        foreach entry $regions {
            lassign $entry group x0 y0 x1 y1
            set d [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$d <= $distance} {
                set distance $d
                set nearest $entry
            }
        }
        if {$nearest eq ""} continue
        lassign $nearest group x0 y0 x1 y1
        $inst setLocation [expr {min(max([$box xMin], $x0), $x1 - $width)}] \
            [expr {min(max([$box yMin], $y0), $y1 - $height)}]
        $group addInst $inst
        incr joined
    }
    puts "eco: $joined movable cells joined the nearest lane group"
}

proc eco_movable_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set locations $inst [$inst getLocation]
        }
    }
    return $locations
}

proc eco_report_moves {locations} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set moves {}
    dict for {inst location} $locations {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$distance > 0} {
            lappend moves [list $distance [$inst getName] [[$inst getMaster] getName]]
        }
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    puts "eco: the legalizer moved [llength $moves] of [dict size $locations] movable cells"
    foreach move [lrange $moves 0 9] {
        lassign $move distance name master
        puts [format "eco: moved %.2f um: %s (%s)" $distance $name $master]
    }
    set far 0
    foreach move $moves {
        if {[lindex $move 0] > $::eco_move_limit} {
            incr far
        }
    }
    if {$far} {
        error "eco: $far cells moved more than $::eco_move_limit um in legalization"
    }
}

# The first round calls repair_design once, and repair_timing -setup with a
# margin of 0: the wrappers give them this round's margins.
rename repair_design eco_stock_repair_design
proc repair_design {args} {
    eco_stock_repair_design -slew_margin $::eco_slew_margin {*}$args
}
rename repair_timing eco_stock_repair_timing
proc repair_timing {args} {
    set index [lsearch -exact $args -setup_margin]
    if {$index >= 0} {
        lset args [expr {$index + 1}] [expr {max([lindex $args [expr {$index + 1}]], $::eco_setup_margin)}]
    }
    puts "eco: repair_timing $args"
    eco_stock_repair_timing {*}$args
}

# The first round calls detailed_placement once, for the legalization of
# its new and resized cells; the round's steps wrap it.
rename detailed_placement eco_stock_detailed_placement
proc detailed_placement {args} {
    set locations [eco_movable_locations]
    eco_join_lane_regions
    eco_stock_detailed_placement {*}$args
    eco_report_moves $locations
}

source [file join [file dirname [file normalize [info script]]] eco.tcl]
