set stem $::env(ECO1_FINISH_STEM)
read_db ${stem}.odb
set block [ord::get_db_block]

# start cells
set fill_masters $::env(ECO1_FILL_CELLS)
set file [open ${stem}_start_places.txt]
set moved 0
set removed {}
set fillers_changed 0
set fillers_removed 0
set count 0
while {[gets $file line] >= 0} {
    lassign $line name master x y orient
    set filler [expr {[lsearch -exact $fill_masters $master] >= 0}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$filler} {
            incr fillers_removed
        } else {
            lappend removed $name
        }
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient
              || [[$inst getMaster] getName] ne $master} {
        if {$filler} {
            incr fillers_changed
        } else {
            puts "eco1: start cell $name moved or changed"
            incr moved
        }
    }
    if {!$filler} {
        incr count
    }
}
close $file
puts "eco1 cells moved: $moved of $count start cells other than fillers, [llength $removed] removed [lrange $removed 0 9]"
puts "eco1 fillers: $fillers_removed removed, $fillers_changed at their place with another master"

# views
# The DEF leaves out the routing obstructions, as the release's final
# stage writes it, and the netlist leaves out the cells without signal pins.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def ${stem}.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical ${stem}.v

# nets rerouted
# The routing of each net as the DEFs write it, input against output.
proc def_routes {path} {
    set file [open $path]
    set routes [dict create]
    set inside 0
    set name ""
    set text ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {!$inside} {
            set inside [regexp {^NETS } $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^- (\S+)} $line -> name]} {
            set text ""
            set wires 0
        }
        if {[string match "+ ROUTED*" $line]} {
            set wires 1
        }
        if {$wires} {
            append text $line " "
        }
        if {[string match *\; $line] && $name ne ""} {
            dict set routes $name $text
            set name ""
        }
    }
    close $file
    return $routes
}
set before [def_routes ${stem}_input.def]
set after [def_routes ${stem}.def]
set rerouted {}
dict for {name route} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $route} {
        lappend rerouted $name
    }
}
set file [open ${stem}_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
puts "eco1 nets rerouted: [llength $rerouted] of [dict size $after] nets differ from the input's, listed in\
    ${stem}_rerouted.txt"
