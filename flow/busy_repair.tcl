# The layout's synthesis reads the RTL without the busy repair
# (flow/busy_repair.patch), so the repair round makes it on the routed
# database. A pixel beat held for want of a free buffer no longer counts as
# busy:
#   busy = lookup_pixel | lookup_table | lookup_scratchpad | place_scratchpad
#          | (place_pixel & ~take_wait)
#   take_wait = place_pixel & place_write & ~(row_open & ~place_frame_start)
#               & (free_count == 0)
# which is the old busy net, gated low when take_wait is high and every
# other term is low. Every register of the fill drives its logic from QN, so
# the cells take the inverted values (names ending in _n).

proc busy_repair_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "busy repair: no net $name"
    }
    return $net
}

proc busy_repair_register {name} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_stream_in/u_roi_fill/[string map {[ \\\\\\[ ] \\\\\\]} $name]\\\$_\\w+\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "busy repair: [llength $found] registers for $name"
    }
    set net [[lindex $found 0] findITerm QN]
    if {$net eq "NULL" || [$net getNet] eq "NULL"} {
        error "busy repair: register $name has no QN net"
    }
    return [$net getNet]
}

proc busy_repair_cell {master name args} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] \
        u_stream_in/u_roi_fill/${name}_busy_repair]
    if {$inst eq "NULL"} {
        error "busy repair: cell $name could not be made"
    }
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    # the output net's name differs from the cell's, which a netlist needs
    set net [odb::dbNet_create $block u_stream_in/u_roi_fill/${name}_busy_repair_y]
    [$inst findITerm Y] connect $net
    lappend ::busy_repair_cells $inst
    return $net
}

# every load of the old busy net moves to the gated one
proc busy_repair {} {
    set ::busy_repair_cells {}
    set busy [busy_repair_net u_stream_in/fill_busy]
    foreach signal {lookup_pixel lookup_table lookup_scratchpad place_pixel place_scratchpad place_write
            row_open place_frame_start free_count\[0\] free_count\[1\]} {
        set reg($signal) [busy_repair_register $signal]
    }
    set loads [lmap iterm [$busy getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $loads]} {
        error "busy repair: the busy net has no loads"
    }

    set frame_start [busy_repair_cell INVx1 frame_start A $reg(place_frame_start)]
    set take_free [busy_repair_cell OA211x2 take_free A1 $reg(row_open) A2 $frame_start \
        B $reg(free_count\[0\]) C $reg(free_count\[1\])]
    set pixel_write [busy_repair_cell NOR2x1 pixel_write A $reg(place_pixel) B $reg(place_write)]
    set take_wait [busy_repair_cell AND2x2 take_wait A $take_free B $pixel_write]
    set others_idle [busy_repair_cell AND4x1 others_idle A $reg(lookup_pixel) B $reg(lookup_table) \
        C $reg(lookup_scratchpad) D $reg(place_scratchpad)]
    set held_alone_n [busy_repair_cell NAND2x1 held_alone_n A $take_wait B $others_idle]
    set gated [busy_repair_cell AND2x2 busy A $busy B $held_alone_n]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }

    # first places at the centre of each cell's pins, for the legalizer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $::busy_repair_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
                lassign [$owner getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "busy repair: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts "busy repair: [llength $::busy_repair_cells] cells added, [llength $loads] loads of\
        [$busy getName] moved to the gated net"
    return [concat $::busy_repair_cells [lmap iterm $loads {$iterm getInst}]]
}
