# Cases of the wire text (eco1_wires.tcl): the wires of a small DEF, with a
# path extension, a technology via, a block via, a patch and a non-default
# rule, are written, destroyed, encoded and read back equal; each bad input
# must stop the encoder with its own message.
foreach lef $::env(ECO1_LEFS) {
    read_lef $lef
}
set cases [file join [file dirname [file dirname [file normalize [info script]]]] tests cases eco1]
read_def $cases/wires.def
source [file join [file dirname [info script]] eco1_wires.tcl]
set block [ord::get_db_block]

set kinds [dict create]
set vias [dict create]
foreach name {n1 n2} {
    set net [$block findNet $name]
    set lines [wire_lines [$net getWire] vias]
    foreach line $lines {
        dict set kinds [lindex $line 0] 1
        if {[lsearch -exact $line rule] >= 0} {
            dict set kinds rule 1
        }
    }
    odb::dbWire_destroy [$net getWire]
    encode_wire $net $lines
    set again [wire_lines [$net getWire] vias]
    if {$again ne $lines} {
        error "eco1 wires cases: $name read back as $again, not $lines"
    }
    puts "eco1 wires cases: $name, [llength $lines] lines, read back equal"
}
set missing [lmap kind {path point point_ext tech_via via rect rule} {
    if {[dict exists $kinds $kind]} continue
    set kind
}]
if {[llength $missing]} {
    error "eco1 wires cases: the case wires have no [join $missing {, }]"
}
if {[block_via $block case_via12 [dict get $vias case_via12]] != 0} {
    error "eco1 wires cases: block_via made a via that exists"
}

set failed 0
proc expect_error {label script pattern} {
    if {[catch {uplevel 1 $script} message]} {
        if {[regexp $pattern $message]} {
            puts "eco1 wires cases: $label failed as expected: $message"
            return
        }
        puts "eco1 wires cases: $label failed with another message: $message"
    } else {
        puts "eco1 wires cases: $label passed"
    }
    incr ::failed
}
set n3 [$block findNet n3]
proc clear {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
expect_error "an unknown line" {encode_wire $n3 {{path M2 ROUTED} {point 0 100 100} {arc 0 1}}} {unknown line}
clear $n3
expect_error "a missing layer" {encode_wire $n3 {{path M12 ROUTED} {point 0 100 100}}} {no layer M12}
clear $n3
expect_error "a missing rule" {encode_wire $n3 {{path M2 ROUTED rule no_rule M2} {point 0 100 100}}} \
    {no non-default rule}
clear $n3
expect_error "a missing block via" {encode_wire $n3 {{path M1 ROUTED} {point 0 100 100} {via 1 no_via}}} \
    {no block via no_via}
clear $n3
expect_error "a block via of other boxes" {block_via $block case_via12 {M1 0 0 10 10}} {has boxes}
if {$failed} {
    error "eco1 wires cases: $failed bad inputs were not refused as expected"
}
puts "eco1 wires cases: passed"
