# Detailed route of the repair round's database, in a session of its own
# (eco.tcl starts one for each attempt, so that no attempt inherits the
# router's state from a stopped one), then fill and the output database.
read_db $::env(ECO_ROUTE_INPUT)
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1
puts "eco_route: [detailed_route_num_drvs] violations left by detailed_route"

# every net that had wires in the round's input must have them again
set block [ord::get_db_block]
set file [open $::env(ECO_ROUTE_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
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
