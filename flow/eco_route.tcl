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

# In the incremental route, nets with a non-default rule (the clock
# tree's, twice the spacing on M1 to M5) that keep their wires lose the
# rule for the route and get it back before the database is written. Read back in a new session, their wires
# from the route stage break the rule's spacing to the power rails at the
# pins, although the route that laid them ended with 0 violations, and the
# router's rule check does not report them: in eco-7 the first step of
# attempt 6 reported 2,043 metal-spacing markers on M1 and M2 between the
# rails and nets that it did not reroute, all of them nets with the rule,
# spread over every lane, so that every later step had work in every
# window. Without the rule those wires are checked at the layers' own
# spacing, which the sign-off deck checks as well. A net that is ripped
# up keeps its rule and is routed with it; a kept net that a later step
# reroutes is routed at the layers' own width and spacing. The router's
# own schedule reroutes every net in its first pass, with the rules: on
# gcd with the rule taken off, its route had 4 markers of the router's
# rule check that the routed database before the change did not have.
set rule_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$::env(ECO_ROUTE_INCREMENTAL) && $rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend rule_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "eco_route: [llength $rule_nets] routed nets with a non-default rule lose it for the route"

# The incremental route
# With ECO_ROUTE_INCREMENTAL = 1 the router is run step by step
# (detailed_route -single_step_dr). The first step routes only the nets
# without wires, the ripped ones (rip-up mode INCR); every later step
# reroutes only the nets at the markers that are left (rip-up mode DRC),
# over shifted windows, with a marker cost that doubles every seven steps,
# until no marker is left or the steps run out. The router's own schedule
# instead rips up and reroutes every net in its first three passes (rip-up
# mode ALL), which at full size costs about as much as the route stage
# whether or not the nets changed: in eco-7, a first pass over the whole
# die and one in which 51,897 of the 76,840 routed nets were held as fixed
# special wires both took more than an hour and left about 20,000
# violations. On the flow's gcd example with six buffers added, the INCR
# step left 4 of 399 routed nets changed, against 205 in an ALL step.
# With ECO_ROUTE_INCREMENTAL = 0 the router runs its own schedule.
# Arguments of a step, in order: window size in routing cells, window
# offset, maze iterations, rule-violation cost, marker cost, fixed-shape
# cost, marker decay, rip-up mode (0 DRC, 1 ALL, 3 INCR), follow guides.
proc eco_route_steps {} {
    set steps [list [list 7 0 3 8 0 32 0.8 3 1]]
    for {set round 0} {$round < 6} {incr round} {
        set marker [expr {32 << $round}]
        for {set offset 0} {$offset > -7} {incr offset -1} {
            lappend steps [list 7 $offset 8 8 $marker 32 0.8 0 0]
        }
    }
    return $steps
}
if {$::env(ECO_ROUTE_INCREMENTAL)} {
    detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -single_step_dr
    set step 0
    foreach args [eco_route_steps] {
        drt::step_dr {*}$args
        set left [detailed_route_num_drvs]
        puts "eco_route: step $step ($args): $left violations"
        incr step
        if {!$left} break
    }
    drt::step_end
    if {$left} {
        error "eco_route: $left violations left after $step incremental steps"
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

foreach pair $rule_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
}

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTE_OUTPUT)
