# Detailed route of the repair round's database, in a session of its own
# (eco.tcl starts one for each attempt, so that no attempt inherits the
# router's state from a stopped one), then fill and the output database.
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $names ""]
}

# The window
# With a margin above 0, the router is given only the nets near the change:
# the ripped nets, and every routed net with a wire that meets a changed
# cell's outline grown by the margin or a ripped net's pin grown by it.
# A ripped net runs between held nets elsewhere, on the tracks that its own
# old wires left free. At full size (eco-7, where repair split some 500
# read-data nets of 200 um), windows over the ripped nets' guides freed
# 66,073 of the 76,840 routed nets, and windows at their pins, with nets
# judged by their guides, still freed 49,642; the router's first pass
# reached 6,600 violations at half the die either way.
# Every other routed net is marked special for the run, without its guides,
# so that the router keeps its wires as fixed shapes, and is made a signal
# net again afterwards. Pin access runs first, on its own and before any
# net is marked: with special nets that have pins, pin access stopped in
# writing the access points back (a segmentation fault in
# dbITerm::setAccessPoint) on the flow's gcd example. There, with six buffers added, the windowed route
# ended with 0 violations, and drt::check_drc gave the same five markers as
# on the routed database before the change.
set margin $::env(ECO_ROUTE_MARGIN)
set held {}
proc add_window {x0 y0 x1 y1} {
    global windows bin count
    incr count
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend windows "$i $j" [list $x0 $y0 $x1 $y1]
        }
    }
}
# the points of a wire's paths, and the segment bounds between them
proc near_wire {net} {
    global windows bin
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set points [dict create]
    set last ""
    set near 0
    while {!$near} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            set last ""
            continue
        }
        if {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
                || $op == $odb::dbWireDecoder_VWIRE} {
            set id [$decoder getJunctionValue]
            set last [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
            continue
        }
        if {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } else {
            continue
        }
        dict set points [$decoder getJunctionId] $point
        lassign $point x y
        if {$last eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $last lx ly
            set box [list [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
        }
        set last $point
        lassign $box sx0 sy0 sx1 sy1
        for {set i [expr {$sx0 / $bin}]} {$i <= $sx1 / $bin && !$near} {incr i} {
            for {set j [expr {$sy0 / $bin}]} {$j <= $sy1 / $bin && !$near} {incr j} {
                if {![dict exists $windows "$i $j"]} continue
                foreach window [dict get $windows "$i $j"] {
                    lassign $window x0 y0 x1 y1
                    if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
                        set near 1
                        break
                    }
                }
            }
        }
    }
    $decoder -delete
    return $near
}
if {$margin > 0} {
    pin_access
    set dbu [$block getDbUnitsPerMicron]
    set grow [expr {round($margin * $dbu)}]
    set bin [expr {10 * $dbu}]
    set windows [dict create]
    set count 0
    foreach name [read_names $::env(ECO_ROUTE_CELLS)] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        add_window [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
    set ripped [dict create]
    foreach name [read_names $::env(ECO_ROUTE_RIPPED)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set ripped $name 1
        set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            add_window [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        }
    }
    set free 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $ripped [$net getName]]} continue
        if {[near_wire $net]} {
            incr free
        } else {
            $net setSpecial
            $net clearGuides
            lappend held $net
        }
    }
    puts "eco_route: a window of $count boxes at a margin of $margin um: [dict size $ripped] ripped\
        nets and $free routed nets go to the router, [llength $held] routed nets are held"
    detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1 -no_pin_access
    foreach net $held {
        $net clearSpecial
    }
    set left [detailed_route_num_drvs]
    if {$left} {
        error "eco_route: $left violations left in the window"
    }
} else {
    detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1
}
puts "eco_route: [detailed_route_num_drvs] violations left by detailed_route"

# every net that had wires in the round's input must have them again
set names [read_names $::env(ECO_ROUTE_NETS)]
set lost {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend lost $name
    }
}
if {[llength $lost]} {
    error "eco_route: [llength $lost] nets routed in the input have no wires after detailed_route:\
        [lrange $lost 0 9]"
}
puts "eco_route: [llength $names] nets routed in the input have wires"

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTE_OUTPUT)
