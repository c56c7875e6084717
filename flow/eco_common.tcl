# Procedures shared by the repair round (eco.tcl) and the hold repair on
# the routed database (hold_eco.tcl).

proc timed {args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "eco: [lindex $args 0] [lrange $args 1 end] took [expr {[clock seconds] - $start}] s"
}

# Extraction runs in a session of its own (extract.tcl) on a written
# database, because extract_parasitics rewrites the wires of the database
# that it runs on. The caller sets script_dir to the folder of these
# scripts.
proc extract {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    timed exec openroad -no_init -exit -threads $::env(ECO_THREADS) $::script_dir/extract.tcl \
        > [file rootname $spef]_extract.log 2>@1
    foreach corner {slow fast} {
        timed read_spef -corner $corner $spef
    }
}

# The libraries of the two corners, slow and fast.
proc read_corner_libs {} {
    define_corners slow fast
    foreach lib $::env(ECO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(ECO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# The worst setup and hold slack at each corner and the counts of
# violations, each line beginning with the prefix and the label.
proc report_slacks {prefix label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s %s: worst setup %.1f ps, worst hold %.1f ps" $prefix $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts "$prefix $label: setup violations [sta::endpoint_violation_count max],\
        hold violations [sta::endpoint_violation_count min],\
        max slew violations [sta::max_slew_violation_count]"
}

# The pins of a net, sorted, as instance and pin names and port names.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

# Legalization of new cells
# A new cell named in a lane's hierarchy joins that lane's group through
# lane_members.tcl wherever repair put it, so one whose centre lies farther
# than two channel widths (2.16 um) from the group's region leaves the group
# first (eco-7: a wire buffer of lane 7, put in lane 5's column on a net
# across the lanes, was carried 28.6 um into its own).
# A buffer that repair puts on a net crossing lane columns joins no group
# through lane_members.tcl, and the legalizer keeps a cell out of every
# region whose group it does not belong to. eco-3's two slew-missing buffers
# went so to the nearest free site outside the columns, 32 and 40 um from
# where repair had judged them. So every movable cell that is still in no
# group joins the nearest lane group when the group's region holds its
# centre or lies within two channel widths (2.16 um) of it, and a cell that
# straddles the region's edge is first moved inside (the legalizer stops
# with DPL-0017 on a straddling cell, naming a locked neighbour). Cells in
# the spine and along the core's edges stay in no group. The round names
# the cells moved farthest and stops if one moved more than 20 um, because
# repair's estimate no longer holds for it.
set move_limit 20.0
proc join_lane_regions {} {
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
    set left 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {[$inst getPlacementStatus] ne "PLACED" || $group eq "NULL"
            || ![string match lane_* [$group getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near 0
        foreach entry $regions {
            lassign $entry owner x0 y0 x1 y1
            if {$owner eq $group && max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) <= $reach} {
                set near 1
            }
        }
        if {!$near} {
            $group removeInst $inst
            incr left
        }
    }
    puts "eco: $left movable cells left a lane group whose region lies out of reach"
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
proc report_moves {locations} {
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
        if {[lindex $move 0] > $::move_limit} {
            incr far
        }
    }
    if {$far} {
        error "eco: $far cells moved more than $::move_limit um in legalization"
    }
}

# Rip-up after a change
# The nets of every cell that is new, resized or moved, or named in
# patched, every net whose set of pins changed, and the extra nets given
# lose their wires, so that the router routes them again; the others keep
# theirs. The changed cells and the ripped nets are listed in
# ${stem}_changed_cells.txt and ${stem}_ripped.txt. Returns the number of
# changed nets and of ripped routed nets.
proc rip_up_changed {stem before before_pins patched extra_nets} {
    set block [ord::get_db_block]
    set changed_nets {}
    foreach net $extra_nets {
        dict set changed_nets $net 1
    }
    set changed_list [open ${stem}_changed_cells.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now && ![dict exists $patched $name]} continue
        puts $changed_list $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets $net 1
            }
        }
    }
    close $changed_list
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
            dict set changed_nets $net 1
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
    return [list [dict size $changed_nets] $ripped]
}

# The settings of eco_route.tcl, which routes the written database
# ${stem}_repaired.odb in a session of its own and writes output; the nets
# that had wires before the change (routed) must have them after it.
proc eco_route_inputs {stem output routed} {
    set file [open ${stem}_routed_nets.txt w]
    foreach net $routed {
        puts $file [$net getName]
    }
    close $file
    set ::env(ECO_ROUTE_INPUT) ${stem}_repaired.odb
    set ::env(ECO_ROUTE_OUTPUT) $output
    set ::env(ECO_ROUTE_NETS) ${stem}_routed_nets.txt
    set ::env(ECO_ROUTE_DRC) ${stem}_drc.rpt
}
