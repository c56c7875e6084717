# Detailed route of the changed nets, in a session of its own on the placed
# DEF that eco1.tcl writes.
#
# The router opens every window of the die in its first pass and loads the
# wires there, and it may move any regular wire that it meets, so the trial
# on the database spent about 25 minutes in a pass and stopped on pins of
# nets that the change does not touch (runs/eco1-trial.rst). Here every net
# that keeps its wires is made a special net whose shapes are special
# wires: the router treats them as fixed and routes only the nets that the
# list names. The router stopped with a segmentation fault on special nets
# made in a database read with read_db, so this session reads the DEF.
#
# The session writes the wires of the routed nets, as the opcodes of the
# wire codec, for eco1.tcl to encode into its own database, and the nets
# whose wires meet a violation that the router left.
foreach lef $::env(ECO1_ROUTE_LEFS) {
    read_lef $lef
}
read_def $::env(ECO1_ROUTE_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO1_ROUTE_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set routed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1_route: no net $name in $::env(ECO1_ROUTE_DEF)"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco1_route: net $name, which is to be routed, has wires"
    }
    dict set routed $name 1
}

# held nets
# A net that the list leaves out and that has no wires is made special
# too, so that neither router takes it, and keeps no wires. The path
# iterator gives a wire's segments and vias but not its patches (the RECT
# of a DEF path), so each patch is added from the wire's codec lines: in a
# wire read from the DEF it follows the first point of a path of its own.
source [file join [file dirname [info script]] eco1_wires.tcl]
set tech [[ord::get_db] getTech]
proc add_patches {swire wire} {
    set vias [dict create]
    set layer ""
    set point {}
    set count 0
    foreach line [wire_lines $wire vias] {
        switch [lindex $line 0] {
            path {
                set layer [lindex $line 1]
                set point {}
            }
            point - point_ext {
                set point [lrange $line 2 3]
            }
            rect {
                if {$layer eq "" || [llength $point] != 2} {
                    error "eco1_route: a patch of net [[$wire getNet] getName] follows no point of a path"
                }
                lassign $point x y
                lassign [lrange $line 1 4] x1 y1 x2 y2
                odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr count
            }
            default {
                set layer ""
                set point {}
            }
        }
    }
    return $count
}
set held 0
set held_shapes 0
set held_bare 0
set held_patches 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net clearGuides
        $net setSpecial
        incr held_bare
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
    }
    incr held_patches [add_patches $swire $wire]
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    incr held
}
puts "eco1_route: $held nets held, $held_shapes shapes and $held_patches patches made special wires,\
    and $held_bare nets without wires held"
puts "eco1_route: [dict size $routed] nets to route"

# route
# The DEF carries no guides, so the changed nets are routed globally here,
# with the release's layer adjustments, around the special wires.
source $::env(ECO1_ROUTE_SETUP)
set_routing_layers -signal $::env(ECO1_ROUTE_LAYERS)
set start [clock seconds]
global_route -allow_congestion -verbose
puts "eco1_route: global route took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
detailed_route -output_drc $::env(ECO1_ROUTE_DRC) -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "eco1_route: detailed route took [expr {[clock seconds] - $start}] s"
puts "eco1_route: $violations violations left by detailed_route"

# wires
set out [open $::env(ECO1_ROUTE_WIRES).tmp w]
set vias [dict create]
set unrouted {}
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    puts $out [list net $name]
    foreach line [wire_lines $wire vias] {
        puts $out $line
    }
    puts $out end
}
dict for {name boxes} $vias {
    puts $out [list block_via $name $boxes]
}
close $out
file rename -force $::env(ECO1_ROUTE_WIRES).tmp $::env(ECO1_ROUTE_WIRES)
puts "eco1_route: wires of [expr {[llength $names] - [llength $unrouted]}] nets written,\
    [dict size $vias] block vias"
if {[llength $unrouted]} {
    error "eco1_route: [llength $unrouted] nets have no wires after detailed_route: [lrange $unrouted 0 9]"
}

# held nets at violations
# The report names the nets of each violation after "srcs:", as they are
# stored, so the line is split at white space and not read as a Tcl list,
# which would take the backslashes out of a name such as gen_bank\[2\].
set held_at [dict create]
set file [open $::env(ECO1_ROUTE_DRC)]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
        regsub {^net:} $source {} source
        set net [$block findNet $source]
        if {$net ne "NULL" && [$net isSpecial] && ![dict exists $routed $source]
                && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
            dict set held_at $source 1
        }
    }
}
close $file
set file [open $::env(ECO1_ROUTE_HELD_AT) w]
foreach name [dict keys $held_at] {
    puts $file $name
}
close $file
puts "eco1_route: [dict size $held_at] held nets at the violations left"
