# Trial of the ECO's route sessions on a routed database
# The wires of an even spread of the routed signal nets are ripped up, the
# nets are routed again in the ECO's route sessions (route_in_sessions,
# eco1_wires.tcl) with every other wire held, and the wires are encoded
# back, as eco1.tcl does with its changed nets. The routed copy is written
# beside the logs, for the router's checks to read.
set stem $::env(ECO1_TRIAL_STEM)
set eco_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO1_TRIAL_INPUT)
source $eco_dir/eco1_wires.tcl
set block [ord::get_db_block]

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend routed $net
    }
}
set routed [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $routed]
set step [expr {max(1, [llength $routed] / $::env(ECO1_TRIAL_NETS))}]
set names {}
for {set index 0} {$index < [llength $routed] && [llength $names] < $::env(ECO1_TRIAL_NETS)} {incr index $step} {
    set net [lindex $routed $index]
    odb::dbWire_destroy [$net getWire]
    lappend names [$net getName]
}
puts "eco1 trial: [llength $names] of [llength $routed] routed nets ripped up"
file mkdir [file dirname $stem]
lassign [route_in_sessions $stem $names $::env(ECO1_TRIAL_THREADS) [file join [file dirname $eco_dir] flow] \
    "eco1 trial" $::env(ECO1_TRIAL_ITERATIONS)] attempt seconds names
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "eco1 trial: [llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
}
write_db ${stem}_routed.odb
puts "eco1 trial: passed, [llength $names] nets routed in $seconds s"
