# Wires as text, and the route sessions of the ECO
# A wire is written as the opcodes of its codec, one line each, with the
# point and via ids that a later branch refers to, and read back into
# another database through the encoder in the same order. Layers, vias,
# cells and ports go by name, since the two sessions share no objects.

# The lines of one wire. Each block via that it uses goes into the dict
# named by vias_var, with its boxes.
proc wire_lines {wire vias_var} {
    upvar 1 $vias_var vias
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lines {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            lappend lines [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_SHORT} {
            lappend lines [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_VWIRE} {
            lappend lines [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend lines [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend lines [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            dict set vias [$via getName] $boxes
            lappend lines [list via [$decoder getJunctionId] [$via getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # getRect takes references, which the Tcl binding does not
            # return, so the four offsets are read from the wire's data
            set id [$decoder getJunctionId]
            lappend lines [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend lines [list bterm [[$decoder getBTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            # a non-default rule belongs to the path just started
            set rule [$decoder getRule]
            lset lines end [concat [lindex $lines end] \
                [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]]
        } else {
            error "wire_lines: opcode $op, which encode_wire does not take"
        }
    }
    $decoder -delete
    return $lines
}

# A new wire of net from its lines, in the block of the current database.
# The block vias must exist there already.
proc encode_wire {net lines} {
    set block [$net getBlock]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach line $lines {
        set args [lrange $line 1 end]
        switch [lindex $line 0] {
            path {
                lassign $args layer type
                $encoder newPath [wire_layer $tech $layer] $type {*}[wire_rule $block $args 2]
            }
            junction {
                lassign $args junction type
                $encoder newPath [dict get $ids $junction] $type {*}[wire_rule $block $args 2]
            }
            short {
                lassign $args junction layer type
                $encoder newPathShort [dict get $ids $junction] [wire_layer $tech $layer] $type \
                    {*}[wire_rule $block $args 3]
            }
            vwire {
                lassign $args junction layer type
                $encoder newPathVirtualWire [dict get $ids $junction] [wire_layer $tech $layer] $type \
                    {*}[wire_rule $block $args 3]
            }
            point {
                lassign $args id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y ext
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            tech_via - via {
                lassign $args id name
                if {[lindex $line 0] eq "tech_via"} {
                    lassign [list [$tech findVia $name] technology addTechVia] via kind add
                } else {
                    lassign [list [$block findVia $name] block addVia] via kind add
                }
                if {$via eq "NULL"} {
                    error "encode_wire: no $kind via $name"
                }
                dict set ids $id [$encoder $add $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst mterm
                $encoder addITerm [[$block findInst $inst] findITerm $mterm]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "encode_wire: unknown line $line"
            }
        }
    }
    $encoder end
    $encoder -delete
}

# the layer rule that a path line names after its own fields, as a list of
# none or one
proc wire_rule {block args index} {
    if {[llength $args] == $index} {
        return {}
    }
    lassign [lrange $args $index end] keyword name layer
    set tech [[ord::get_db] getTech]
    set rule [$block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        set rule [$tech findNonDefaultRule $name]
    }
    if {$keyword ne "rule" || $rule eq "NULL"} {
        error "encode_wire: no non-default rule in $args"
    }
    set layer_rule [$rule getLayerRule [wire_layer $tech $layer]]
    if {$layer_rule eq "NULL"} {
        error "encode_wire: rule $name has no layer $layer"
    }
    return [list $layer_rule]
}

proc wire_layer {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "encode_wire: no layer $name"
    }
    return $layer
}

# A block via of the given boxes, made where it is missing; one of the same
# name with other boxes is an error.
proc block_via {block name boxes} {
    set tech [[ord::get_db] getTech]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        foreach {layer x1 y1 x2 y2} $boxes {
            odb::dbBox_create $via [wire_layer $tech $layer] $x1 $y1 $x2 $y2
        }
        return 1
    }
    set have {}
    foreach box [$via getBoxes] {
        lappend have [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$have ne $boxes} {
        error "block_via: via $name has boxes $have here and $boxes in the route session"
    }
    return 0
}

# route sessions
# eco1_route.tcl routes the named nets in a session of its own, on the DEF
# of the current database, with every other wire held as it is, and writes
# their wires, which are encoded here; no other net's wires change in this
# database. iterations gives each attempt's number of router passes. The
# router's late passes over stubborn tiles took 6 minutes and 10 GB each at
# full size and left the violations that they met (runs/eco1-route-trial.rst),
# so an attempt ends after few passes: the held nets at the violations left
# are ripped up here and routed again with the named nets in the next
# attempt. When no held net is at them, the last attempt, with more passes,
# comes next. The files go to names that begin with stem, and the figures
# of the router are printed with label ahead. Returns the last attempt, the
# time in seconds and the nets routed.
set eco1_dir [file dirname [file normalize [info script]]]
proc route_in_sessions {stem names threads flow_dir label {iterations {5 5 12}}} {
    set block [ord::get_db_block]
    set ::env(ECO1_ROUTE_LEFS) $::env(ECO1_LEFS)
    set ::env(ECO1_ROUTE_DEF) ${stem}_placed.def
    set ::env(ECO1_ROUTE_NETS) ${stem}_route_nets.txt
    set ::env(ECO1_ROUTE_WIRES) ${stem}_route_wires.txt
    set ::env(ECO1_ROUTE_DRC) ${stem}_drc.rpt
    set ::env(ECO1_ROUTE_HELD_AT) ${stem}_held_at.txt
    set ::env(ECO1_ROUTE_SETUP) $flow_dir/global_route_setup.tcl
    set start [clock seconds]
    set held [routed_wires $names]
    set attempt 1
    while {1} {
        set ::env(ECO1_ROUTE_ITERATIONS) [lindex $iterations [expr {$attempt - 1}]]
        write_db ${stem}_placed.odb
        write_def ${stem}_placed.def
        set file [open ${stem}_route_nets.txt w]
        puts $file [join $names \n]
        close $file
        set log ${stem}_detailed_route_$attempt.log
        if {[catch {exec openroad -no_init -exit -threads $threads $::eco1_dir/eco1_route.tcl > $log 2>@1}]} {
            puts [exec tail -n 20 $log]
            error "$label: the route session stopped in attempt $attempt, see $log"
        }
        puts [exec grep {^eco1_route} $log]
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp {eco1_route: (\d+) violations left} $text -> violations]} {
            error "$label: no violation count in $log"
        }
        if {$violations == 0} break
        set file [open ${stem}_held_at.txt]
        set held_at [split [string trim [read $file]] \n]
        close $file
        if {$attempt >= [llength $iterations]} {
            error "$label: $violations violations left in attempt $attempt, see ${stem}_drc.rpt"
        }
        if {![llength $held_at]} {
            puts "$label: $violations violations left in attempt $attempt, with no held net at them"
            set attempt [llength $iterations]
            continue
        }
        foreach name $held_at {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                error "$label: the route session names $name at a violation, which has no wires here"
            }
            odb::dbWire_destroy [$net getWire]
            lappend names $name
        }
        puts "$label: $violations violations left in attempt $attempt; the held nets at them,\
            [join $held_at {, }], are ripped up and routed again"
        incr attempt
    }
    set seconds [expr {[clock seconds] - $start}]
    encode_route_wires ${stem}_route_wires.txt $names $label
    set kept 0
    dict for {name wire} [routed_wires $names] {
        if {[dict exists $held $name] && [dict get $held $name] eq $wire} {
            dict unset held $name
            incr kept
        }
    }
    foreach name $names {
        dict unset held $name
    }
    if {[dict size $held]} {
        error "$label: [dict size $held] held nets lost or changed their wires: [lrange [dict keys $held] 0 9]"
    }
    puts "$label: $kept held nets have the wires that they had before the route"

    # At -verbose 1 the router gives the violations and the time of each pass.
    set pins ?
    regexp {DRT-0165\].*?DRT-0267\][^\n]*elapsed time = (\S+),} $text -> pins
    puts "$label: attempt $attempt, $seconds s in all, [llength $names] nets routed,\
        pin access $pins in the last attempt"
    foreach pass [lrange [split [string map {"DRT-0195\]" \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*Start (\S+)} $pass -> number]} continue
        set violations ?
        set elapsed ?
        regexp {Number of violations = (\d+)} $pass -> violations
        regexp {DRT-0267\][^\n]*elapsed time = (\S+),} $pass -> elapsed
        puts "$label pass $number: $violations violations after, $elapsed elapsed"
    }
    return [list $attempt $seconds $names]
}

# The wires that a route session wrote, encoded into the current database
# and read back equal, for exactly the nets named.
proc encode_route_wires {path names label} {
    set block [ord::get_db_block]
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set made 0
    foreach line $lines {
        if {[lindex $line 0] eq "block_via"} {
            incr made [block_via $block {*}[lrange $line 1 end]]
        }
    }
    set wires [dict create]
    foreach line $lines {
        switch [lindex $line 0] {
            net {
                set name [lindex $line 1]
                set wire {}
            }
            end {
                dict set wires $name $wire
            }
            block_via - "" {}
            default {
                lappend wire $line
            }
        }
    }
    if {[lsort [dict keys $wires]] ne [lsort $names]} {
        error "$label: $path has wires of [dict size $wires] nets, not of the [llength $names] routed"
    }
    set vias [dict create]
    dict for {name wire} $wires {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            error "$label: net $name has wires before its routed wires are encoded"
        }
        encode_wire $net $wire
        if {[wire_lines [$net getWire] vias] ne $wire} {
            error "$label: the wires of net $name read back otherwise than the route session wrote them"
        }
    }
    puts "$label: wires of [dict size $wires] nets encoded and read back as routed, $made block vias made"
}

# the wires of every routed signal net that names leaves out, as text
proc routed_wires {names} {
    set skip [dict create]
    foreach name $names {
        dict set skip $name 1
    }
    set wires [dict create]
    set vias [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} continue
        dict set wires [$net getName] [wire_lines [$net getWire] vias]
    }
    return $wires
}

# signal nets of two pins or more without wires
proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}
