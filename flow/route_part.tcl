# Detailed route in parts
# The flow's detailed route of this die took 5 h 54 min on 14 threads in
# route-7, more than a working session of this machine, and the router
# keeps nothing of a route that its session does not finish. So the make
# routes in parts, each a session of its own that writes a database: the
# flow's detailed route stopped after its first pass
# (DETAILED_ROUTE_END_ITERATION = 0, its pass 0 alone), then this script
# for three more parts. It reads the previous part's database and runs the
# router step by step (detailed_route -single_step_dr) from the wires that
# it finds there.
#
# The router's own schedule rips up every net in its first three passes
# (rip-up mode ALL, window offsets 0, -2 and -5 routing cells) and then
# reroutes only the nets at the markers left (rip-up mode DRC). Parts 2
# and 3 are its passes with offsets -2 and -5. Part 4 runs DRC steps over
# shifted windows with a marker cost that doubles every seven steps, as in
# the repair round's incremental route (eco_route.tcl), until no marker is
# left.
#
# The router sets up the pins on window boundaries in the first step of a
# session, and a first step with a window offset other than 0 stopped it
# in initDR_mergeBoundaryPin (an index past the end) on gcd. So each part
# begins with a step at offset 0 in rip-up mode INCR, which reroutes no
# net that has wires and finds the markers of the wires that it reads,
# which the DRC steps of part 4 start from.
#
# Inputs: ROUTE_PART_INPUT, ROUTE_PART_OUTPUT, ROUTE_PART_DRC (the router's
# marker report), ROUTE_PART_MODE (all: one ALL pass at the window offset
# ROUTE_PART_OFFSET; drc: the DRC steps to the end).
# Arguments of a step, in order: window size in routing cells, window
# offset, maze iterations, rule-violation cost, marker cost, fixed-shape
# cost, marker decay, rip-up mode (0 DRC, 1 ALL, 3 INCR), follow guides.
read_db $::env(ROUTE_PART_INPUT)
set mode $::env(ROUTE_PART_MODE)

# The router can stop with DRT-1231 on a pin that has no access point in
# the new session, although the part before routed its net (route-8, part
# 2: three flip-flop D and SI pins, 22 minutes into the INCR step), as the
# repair round's route did on pins that it had not touched (eco-3, eco-6).
# The make then runs the part again with the nets at those pins, listed in
# ROUTE_PART_RIP, without their wires, as the round does, so that the INCR
# step routes them again. A pin of the list that the input does not have,
# from a stopped make on an earlier input, is passed over.
set ripped 0
if {[info exists ::env(ROUTE_PART_RIP)] && [file exists $::env(ROUTE_PART_RIP)]} {
    set block [ord::get_db_block]
    set file [open $::env(ROUTE_PART_RIP)]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    foreach pin $pins {
        if {$pin eq ""} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "route_part: no instance for pin $pin of the list, which is passed over"
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "route_part: no net at pin $pin of the list, which is passed over"
            continue
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    puts "route_part: [llength $pins] pins at DRT-1231 before, $ripped nets ripped up"
}
set steps [list [list 7 0 3 8 0 32 0.8 3 1]]
if {$mode eq "all"} {
    lappend steps [list 7 $::env(ROUTE_PART_OFFSET) 3 8 8 32 0.8 1 1]
} elseif {$mode eq "drc"} {
    for {set round 0} {$round < 6} {incr round} {
        set marker [expr {32 << $round}]
        for {set shift 0} {$shift > -7} {incr shift -1} {
            lappend steps [list 7 $shift 8 8 $marker 32 0.8 0 0]
        }
    }
} else {
    error "route_part: ROUTE_PART_MODE is $mode, not all or drc"
}

detailed_route -output_drc $::env(ROUTE_PART_DRC) -verbose 1 -single_step_dr
set step 0
foreach args $steps {
    set start [clock seconds]
    drt::step_dr {*}$args
    set left [detailed_route_num_drvs]
    puts "route_part: step $step ($args): $left violations, [expr {[clock seconds] - $start}] s"
    incr step
    if {$mode eq "drc" && !$left} break
}
drt::step_end

# cells added by repair, the clock tree and fill join the supply nets
global_connect
if {$mode eq "drc" && $left} {
    write_db [file rootname $::env(ROUTE_PART_OUTPUT)]_unfinished.odb
    error "route_part: $left violations left after $step steps"
}
puts "route_part: $left violations after $step steps"
# written under another name first, so that a session ended in the write
# leaves no output that the make would take for a finished part
write_db $::env(ROUTE_PART_OUTPUT).tmp
file rename -force $::env(ROUTE_PART_OUTPUT).tmp $::env(ROUTE_PART_OUTPUT)
