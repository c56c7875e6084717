read_db $::env(ECO1_ROUTE_INPUT)

# detailed route in steps
# detailed_route opens every window of the die in each of its first passes
# and loads all the wires in it, so one pass in windows of 21 gcells routes
# the nets without wires (mode 3, incremental), and the passes after it work
# only around the violations left (mode 0), with a rising marker cost.
detailed_route -output_drc $::env(ECO1_ROUTE_DRC) -verbose 2 -single_step_dr
drt::detailed_route_step_drt 21 0 3 8 0 8 0.95 3 1
foreach {offset maze_iterations marker_cost} {-2 3 32 -5 3 32 -1 3 32 -3 8 64 -4 8 64 -6 8 64
        0 8 128 -2 8 128 -5 8 128 -1 8 256 -3 8 256 -4 8 256} {
    if {[detailed_route_num_drvs] == 0} break
    drt::detailed_route_step_drt 7 $offset $maze_iterations 8 $marker_cost 8 0.95 0 1
}
drt::step_end
puts "eco1_route: [detailed_route_num_drvs] violations left by detailed_route"

# routed nets kept
set block [ord::get_db_block]
set file [open $::env(ECO1_ROUTE_NETS)]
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
    error "eco1_route: [llength $lost] nets routed in the input have no wires: [lrange $lost 0 9]"
}
puts "eco1_route: [llength $names] nets routed in the input have wires"

# fill and output
filler_placement $::env(ECO1_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO1_ROUTE_OUTPUT)
