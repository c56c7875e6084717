# Hold repair on the routed database
# The repair round (eco.tcl) repairs hold to 5 ps above zero at FF on the
# global route's estimate of the nets that it changes, and the route of
# those nets can take more than that margin: in eco-7 (attempt 8) two scan
# inputs behind 121 ps of clock skew ended at -5.0 ps on the round's
# extraction and in sign-off alike. A margin of 15 ps in the round found
# 4,823 endpoints and congested its global route (attempt 9). So this stage
# times the round's routed output on its extracted parasitics, one SPEF
# read for both corners as the round reads it, and puts one buffer in
# front of each endpoint under the target at FF whose setup slack allows
# it, at the endpoint's cell. Only the new buffers may move in
# legalization, only the nets that they change are ripped up, and
# eco_route.tcl routes those incrementally. The make runs the stage up to
# three times, each run on the previous one's output, until no endpoint is
# under the target.
#
# Inputs: HOLD_ECO_INPUT (routed database), HOLD_ECO_SPEF and HOLD_ECO_SDC
# (its parasitics and constraints), HOLD_ECO_OUTPUT, HOLD_ECO_TARGET (ps),
# HOLD_ECO_ROUND (names the new cells), HOLD_ECO_LANES (1 for the lane
# groups of this design), and the round's ECO_* settings.
set input $::env(HOLD_ECO_INPUT)
set output $::env(HOLD_ECO_OUTPUT)
set stem [file rootname $output]
set target $::env(HOLD_ECO_TARGET)
set label hold_post_$::env(HOLD_ECO_ROUND)
# The round's hold leftovers leave an endpoint alone under 30 ps of setup
# slack, since a buffer costs about that at SS; so does this stage, unless
# HOLD_ECO_SETUP_FLOOR (ps) is set, as for a trial on a design that misses
# setup.
set setup_floor 30
if {[info exists ::env(HOLD_ECO_SETUP_FLOOR)]} {
    set setup_floor $::env(HOLD_ECO_SETUP_FLOOR)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_common.tcl

# The endpoints under the target at FF, worst first.
proc under_target {target} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}

read_corner_libs
timed read_db $input
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $script_dir/final_layers.tcl
set_dont_use $::env(ECO_DONT_USE)
foreach corner {slow fast} {
    timed read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}
report_slacks hold_eco before

set pins [under_target $target]
if {![llength $pins]} {
    file copy -force $input $output
    file copy -force $::env(HOLD_ECO_SPEF) ${stem}.spef
    file copy -force $::env(HOLD_ECO_SDC) ${stem}.sdc
    puts "hold_eco: no endpoint under the target of $target ps at FF, so the input is the output"
    exit 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins [dict create]
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_pins [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        lappend routed $net
    }
}

# As in the round, the incremental global router holds its routes before
# any cell changes, and gives the new nets their guides at its end.
timed remove_fillers
timed global_route -start_incremental

set added 0
set skipped {}
foreach pin $pins {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[$pin is_top_level_port]} {
        lappend skipped $name
        puts "hold_eco: $name left, an output port"
        continue
    }
    if {$setup < $setup_floor} {
        lappend skipped $name
        puts [format "hold_eco: %s left, setup slack %.1f ps under %d ps" $name $setup $setup_floor]
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
        -buffer_name $label -net_name ${label}_net
    incr added
    puts [format "hold_eco: buffer in front of %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
}
puts "hold_eco: [llength $pins] endpoints under $target ps at FF, $added buffers, [llength $skipped] left"
if {!$added} {
    file copy -force $input $output
    file copy -force $::env(HOLD_ECO_SPEF) ${stem}.spef
    file copy -force $::env(HOLD_ECO_SDC) ${stem}.sdc
    puts "hold_eco: no buffer could be added, so the input is the output"
    exit 0
}
report_slacks hold_eco buffered

# legalize the new cells alone
set locked {}
set movable [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dict set movable $inst [$inst getLocation]
    }
}
# HOLD_ECO_LANES = 0 leaves out the lane groups, for a trial on a design
# without them.
# lane_members.tcl also puts a buffer named outside the lanes into the lane
# whose cells alone its nets reach, and a new buffer can make that true of
# a buffer that was there before. Such a cell is locked where it stands,
# outside the lane's region, so it keeps the group it had (route-9: four
# old buffers joined lane groups so, and the region check after the route
# failed on them).
if {$::env(HOLD_ECO_LANES)} {
    set groups_before [dict create]
    foreach inst $locked {
        dict set groups_before $inst [$inst getGroup]
    }
    source $script_dir/lane_members.tcl
    set kept 0
    foreach inst $locked {
        set group [$inst getGroup]
        if {$group ne [dict get $groups_before $inst]} {
            $group removeInst $inst
            incr kept
        }
    }
    puts "hold_eco: $kept cells of the input left the lane group that they joined"
    join_lane_regions
}
timed detailed_placement
report_moves $movable
# the region check that the route's fill stage makes, before the route
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# rip up the nets of the new cells and the nets whose pins changed
lassign [rip_up_changed $stem $before $before_pins {} {}] changed ripped
puts "hold_eco: $changed nets changed, $ripped routed nets ripped up"
timed global_route -end_incremental

# incremental detailed route in a session of its own, which also fills and
# writes the output
# The router can stop with DRT-1231 on a pin of a net that this stage did
# not touch (release 1.0.1's first hold round stopped so at a scan-enable
# pin, route-9). Those nets' wires are destroyed too and the route runs
# again in a new session, up to three attempts, as in the repair round.
eco_route_inputs $stem $output $routed
set ::env(ECO_ROUTE_INCREMENTAL) 1
for {set attempt 1} {1} {incr attempt} {
    write_db ${stem}_repaired.odb
    set log ${stem}_detailed_route_$attempt.log
    if {![catch {timed exec openroad -no_init -exit -threads $::env(ECO_THREADS) \
            $script_dir/eco_route.tcl > $log 2>@1}]} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
    if {![llength $pins] || $attempt >= 3} {
        puts [exec tail -n 20 $log]
        error "hold_eco: the incremental route failed in attempt $attempt, see $log"
    }
    set ripped_again 0
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "hold_eco: no instance for pin $pin in DRT-1231"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped_again
            puts "hold_eco: DRT-1231 at $pin, net [$net getName] ripped up"
        }
    }
    if {!$ripped_again} {
        error "hold_eco: DRT-1231 in attempt $attempt, but no routed net at its pins"
    }
}
puts [exec grep {^eco_route} $log]
puts "hold_eco: routed in attempt $attempt"

# timing of the result on its own extraction
write_sdc -no_timestamp ${stem}.sdc
extract $output ${stem}.spef
report_slacks hold_eco after
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
puts "hold_eco: [llength [under_target 0]] endpoints under 0 ps and\
    [llength [under_target $target]] under $target ps at FF left"
