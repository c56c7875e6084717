set input $::env(ECO1_INPUT)
set output $::env(ECO1_OUTPUT)
set stem [file rootname $output]
set threads $::env(ECO1_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
set start_time [clock seconds]
set failures {}

proc timed {args} {
    set start [clock seconds]
    set result [uplevel 1 $args]
    puts "eco1: [lindex $args 0] took [expr {[clock seconds] - $start}] s"
    return $result
}

# libraries and design
define_corners slow fast
foreach lib $::env(ECO1_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO1_FAST_LIBS) {
    read_liberty -corner fast $lib
}
timed read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
source $flow_dir/final_layers.tcl
set_dont_use $::env(ECO1_DONT_USE)

# start state
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
set start_routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        lappend start_routed [$net getName]
    }
}
puts "eco1: input has [dict size $start_insts] instances and [dict size $start_nets] signal nets"
file mkdir [file dirname $output]
set file [open ${stem}_start_places.txt w]
dict for {name entry} $start_insts {
    lassign $entry master location orient
    puts $file [list $name $master {*}$location $orient]
}
close $file
timed write_def ${stem}_input.def

# timing before
# Each mode of sign-off, and the flow's constraints that repair uses, is
# timed on extracted parasitics in a session of its own with both corners.
# The four sessions on the input run beside the ECO, one thread each.
proc start_timing {label mode sdc odb parasitics} {
    set ::env(ECO1_TIMING_LABEL) $label
    set ::env(ECO1_TIMING_MODE) $mode
    set ::env(ECO1_TIMING_SDC) $sdc
    set ::env(ECO1_TIMING_ODB) $odb
    set ::env(ECO1_TIMING_SPEF) $parasitics
    set log ${::stem}_timing_${label}_$mode.log
    return [list [open "|openroad -no_init -exit -threads 1 $::eco_dir/eco1_timing.tcl >$log 2>@1" w] $log]
}
proc finish_timing {channel log} {
    catch {close $channel}
    if {[catch {puts [exec grep {^eco1 timing} $log]}]} {
        puts "eco1 timing: FAILED, no figures in $log"
        lappend ::failures "timing in $log"
    }
}
# The input's SPEF and release 1.0's synthesis lie beside the input unless
# ECO1_SPEF and ECO1_BASE_SYNTH name them.
proc input_file {variable name} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return [file join [file dirname $::input] $name]
}
set spef [input_file ECO1_SPEF [file rootname [file tail $input]].spef]
set modes [list flow $::env(ECO1_SDC) func constraints/func.sdc capture constraints/capture.sdc \
    shift constraints/shift.sdc]
set before_sessions {}
foreach {mode sdc} $modes {
    lappend before_sessions [start_timing before $mode $sdc $input $spef]
}

# fillers
# All fillers go, and the cells are filled again after routing. The
# placer names a filler by row and site, so untouched gaps get the same
# fillers back; one put back by hand was covered by a second filler.
set fill_masters $::env(ECO1_FILL_CELLS)
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_masters $master] < 0} continue
    lappend fillers [$inst getName]
    odb::dbInst_destroy $inst
}
puts "eco1: [llength $fillers] fillers taken out"

# legalizer
# The legalizer is the tool's own. The release's global route setup wraps
# it to let buffers join their lanes first, but that made two start
# buffers (hold14134, u_lsu/place11225) members of a lane region that they
# lie outside, and the placement check failed on them; the new cells
# belong to no lane. The global route of the changed nets is made in the
# route session (eco1_route.tcl), so no guides are kept here.

# registers of the patched synthesis
proc plain_name {name} {
    return [string map {\\ "" / .} $name]
}
proc signal_of {name} {
    return [lindex [split $name \$] 0]
}
proc synth_registers {path} {
    set file [open $path]
    set registers [dict create]
    set module ""
    set register ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module (?:\\\S+?\$vdsp\.(\S+)|vdsp)\s*\(} $line -> module]} {
            continue
        }
        if {[regexp {^\s*(DFF\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
            set register [expr {$module eq "" ? $name : "$module.$name"}]
            dict set registers $register [list $cell ""]
            continue
        }
        if {$register ne "" && [regexp {^\s*\.CLK\((\S+)\)} $line -> clock]} {
            dict set registers $register [list [lindex [dict get $registers $register] 0] $clock]
            set register ""
        }
    }
    close $file
    return $registers
}
set synth [synth_registers $::env(ECO1_SYNTH)]
set base_synth [synth_registers [input_file ECO1_BASE_SYNTH 1_2_yosys.v]]
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    dict set registers [plain_name [$inst getName]] $inst
}
set missing [lmap name [dict keys $registers] {
    if {[dict exists $synth $name]} continue
    set name
}]
if {[llength $missing]} {
    error "eco1: [llength $missing] registers of the input are not in $::env(ECO1_SYNTH): [lrange $missing 0 4]"
}
set new_registers [dict create]
dict for {name entry} $synth {
    if {![dict exists $base_synth $name]} {
        dict set new_registers [signal_of $name] [list $name {*}$entry]
    }
}
set expected {u_csr.irq_status[3] u_csr.irq_enable[3] u_stream_in.u_roi_fill.clear_after_lookup
    u_stream_in.u_roi_fill.clear_after_place}
if {[lsort [dict keys $new_registers]] ne [lsort $expected]} {
    error "eco1: the patched synthesis adds [dict keys $new_registers], not $expected"
}
dict for {signal entry} $new_registers {
    if {[dict exists $registers [lindex $entry 0]]} {
        error "eco1: the input has [lindex $entry 0] already"
    }
}

# register outputs
set signals [dict create]
dict for {name inst} $registers {
    dict set signals [signal_of $name] $inst
}
proc register_output {signal} {
    if {![dict exists $::signals $signal]} {
        error "eco1: no register $signal in the input"
    }
    return [[[dict get $::signals $signal] findITerm QN] getNet]
}
proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name in the input"
    }
    return $net
}

# new cells
# Every register output is QN, so the logic takes inverted values (names
# ending in _n). A cell is named after its net with _gate, because the
# equivalence check's Verilog reader refused a cell and a wire of one name.
set added {}
proc cell {master name args} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] ${name}_gate]
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm Y] connect $net
    lappend ::added $inst
    return $net
}
# new registers
proc register {signal data} {
    lassign [dict get $::new_registers $signal] name cell clock
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
        error "eco1: $name is a $cell, which has no scan twin"
    }
    set module [join [lrange [split $signal .] 0 end-1] .]
    set prefix ""
    dict for {other inst} $::registers {
        if {[string match $module.* $other] && [llength [split [string range $other [string length $module.] end] .]] == 1} {
            set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
            break
        }
    }
    if {$prefix eq ""} {
        error "eco1: no register of module $module in the input"
    }
    set leaf [string range $name [string length $module.] end]
    set leaf_signal [string range $signal [string length $module.] end]
    set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavour] \
        $prefix[string map {[ \\[ ] \\]} $leaf]]
    [$inst findITerm D] connect $data
    set output [odb::dbNet_create $::block $prefix[string map {[ "" ] ""} eco1_${leaf_signal}_n]]
    [$inst findITerm QN] connect $output
    lappend ::added $inst
    dict set ::new_flops $signal [list $inst $module $clock]
    return $output
}
set new_flops [dict create]

foreach signal [dict keys $new_registers] {
    set placeholder($signal) [odb::dbNet_create $block eco1_placeholder_[llength [array names placeholder]]]
    set register_n($signal) [register $signal $placeholder($signal)]
}
proc connect_data {signal net} {
    set iterm [[lindex [dict get $::new_flops $signal] 0] findITerm D]
    set placeholder [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbNet_destroy $placeholder
}

# csr: register decode
# reg_write, reg_addr and reg_data are the stream's command registers,
# which synthesis named reg_write and prog_data.
set write_n [register_output u_stream_in.reg_write]
for {set bit 0} {$bit < 8} {incr bit} {
    set address_n($bit) [register_output u_stream_in.prog_data\[$bit\]]
}
set data3_n [register_output u_stream_in.prog_data\[35\]]
set csr_reset_n [register_output rst_csr]
set status3_n $register_n(u_csr.irq_status\[3\])
set enable3_n $register_n(u_csr.irq_enable\[3\])

set address_low [cell AND5x1 u_csr/eco1_address_low A $address_n(0) B $address_n(3) C $address_n(4) \
    D $address_n(5) E $address_n(6)]
set write_six [cell NOR3x1 u_csr/eco1_write_six A $write_n B $address_n(1) C $address_n(2)]
set write_enable [cell AND3x1 u_csr/eco1_write_enable A $write_six B $address_n(7) C $address_low]
set write_enable_n [cell INVx1 u_csr/eco1_write_enable_n A $write_enable]
set enable_next [cell AOI22x1 u_csr/eco1_enable_next A1 $write_enable A2 $data3_n B1 $write_enable_n \
    B2 $enable3_n]
connect_data u_csr.irq_enable\[3\] [cell AND2x2 u_csr/eco1_enable_data A $enable_next B $csr_reset_n]

set clear_write [cell NOR3x1 u_csr/eco1_clear_write A $write_n B $address_n(7) C $data3_n]
set stall_clear [cell AND4x1 u_csr/eco1_stall_clear A $clear_write B $address_n(1) C $address_n(2) \
    D $address_low]

# roi_fill: take_wait, busy and the stall clear
foreach signal {lookup_pixel lookup_table lookup_scratchpad place_pixel place_scratchpad place_write
        row_open place_frame_start free_count\[0\] free_count\[1\]} {
    set roi($signal) [register_output u_stream_in.u_roi_fill.$signal]
}
set fill_reset_n [register_output rst_stream_in]
set hold [named_net u_stream_in/fill_hold]
set busy [named_net u_stream_in/fill_busy]
set lookup_after_n $register_n(u_stream_in.u_roi_fill.clear_after_lookup)
set place_after_n $register_n(u_stream_in.u_roi_fill.clear_after_place)

set frame_start [cell INVx1 u_stream_in/u_roi_fill/eco1_frame_start A $roi(place_frame_start)]
set take_free [cell OA211x2 u_stream_in/u_roi_fill/eco1_take_free A1 $roi(row_open) A2 $frame_start \
    B $roi(free_count\[0\]) C $roi(free_count\[1\])]
set pixel_write [cell NOR2x1 u_stream_in/u_roi_fill/eco1_pixel_write A $roi(place_pixel) B $roi(place_write)]
set take_wait [cell AND2x2 u_stream_in/u_roi_fill/eco1_take_wait A $take_free B $pixel_write]

set others_idle [cell AND4x1 u_stream_in/u_roi_fill/eco1_others_idle A $roi(lookup_pixel) \
    B $roi(lookup_table) C $roi(lookup_scratchpad) D $roi(place_scratchpad)]
set held_alone_n [cell NAND2x1 u_stream_in/u_roi_fill/eco1_held_alone_n A $take_wait B $others_idle]

set stall_clear_n [cell INVx1 u_stream_in/u_roi_fill/eco1_stall_clear_n A $stall_clear]
set ahead_lookup [cell AOI22x1 u_stream_in/u_roi_fill/eco1_ahead_lookup A1 $stall_clear A2 $roi(lookup_pixel) \
    B1 $stall_clear_n B2 $lookup_after_n]
set ahead_place [cell AOI22x1 u_stream_in/u_roi_fill/eco1_ahead_place A1 $stall_clear A2 $roi(place_pixel) \
    B1 $stall_clear_n B2 $place_after_n]
# one new load on hold, to spare the release's paths through it
set advance [cell INVx1 u_stream_in/u_roi_fill/eco1_advance A $hold]
set held [cell INVx1 u_stream_in/u_roi_fill/eco1_held A $advance]
set wait_lookup [cell AND2x2 u_stream_in/u_roi_fill/eco1_wait_lookup A $ahead_lookup B $held]
set wait_place [cell AO22x1 u_stream_in/u_roi_fill/eco1_wait_place A1 $held A2 $ahead_place B1 $advance \
    B2 $ahead_lookup]
connect_data u_stream_in.u_roi_fill.clear_after_lookup [cell AND2x2 u_stream_in/u_roi_fill/eco1_lookup_data \
    A $wait_lookup B $fill_reset_n]
connect_data u_stream_in.u_roi_fill.clear_after_place [cell AND2x2 u_stream_in/u_roi_fill/eco1_place_data \
    A $wait_place B $fill_reset_n]
set none_pending [cell AND3x1 u_stream_in/u_roi_fill/eco1_none_pending A $stall_clear_n B $lookup_after_n \
    C $place_after_n]
set stall_cleared [cell NOR3x1 u_stream_in/u_roi_fill/eco1_stall_cleared A $none_pending B $wait_lookup \
    C $wait_place]

# csr: status bit 3 and irq
set status_kept [cell NOR2x1 u_csr/eco1_status_kept A $status3_n B $stall_cleared]
connect_data u_csr.irq_status\[3\] [cell OA21x2 u_csr/eco1_status_data A1 $take_wait A2 $status_kept \
    B $csr_reset_n]

# rewired loads
set irq_data [[dict get $signals u_csr.irq] findITerm D]
set irq_old [$irq_data getNet]
set status_enabled [cell NOR2x1 u_csr/eco1_status_enabled A $status3_n B $enable3_n]
set irq_next [cell AO21x1 u_csr/eco1_irq_next A1 $status_enabled A2 $csr_reset_n B $irq_old]
$irq_data disconnect
$irq_data connect $irq_next

set busy_loads [lmap iterm [$busy getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
set busy_next [cell AND2x2 u_stream_in/u_roi_fill/eco1_busy A $busy B $held_alone_n]
foreach iterm $busy_loads {
    $iterm disconnect
    $iterm connect $busy_next
}
puts "eco1: busy's [llength $busy_loads] loads and the irq register's D moved to the new logic"

# first places
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set started [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ([lsearch -exact $added $neighbour] >= 0
                        && ![dict exists $started $neighbour])} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set master [$inst getMaster]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set started $inst 1
    }
}
if {[dict size $started] != [llength $added]} {
    error "eco1: [expr {[llength $added] - [dict size $started]}] new cells found no place"
}

# clock and scan
# A new register goes into the chain just ahead of the nearest scan
# flip-flop on its clock net, so that the new link has no clock skew, and
# never next to the reset synchronizer that leads chain 0.
proc distance {a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
dict for {signal entry} $new_flops {
    lassign $entry flop module clock
    set nearest ""
    dict for {name inst} $registers {
        if {![string match $module.* $name] || [lindex [dict get $synth $name] 1] ne $clock} continue
        if {$nearest eq "" || [distance $flop $inst] < [distance $flop $nearest]} {
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "eco1: no register of $module on clock $clock"
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]

    set clock_net [[$flop findITerm CLK] getNet]
    set next ""
    foreach same_clock {1 0} {
        dict for {name inst} $registers {
            if {[$inst findITerm SI] eq "NULL" || [string match u_reset_sync* [$inst getName]]
                || ($same_clock && [[$inst findITerm CLK] getNet] ne $clock_net)} continue
            if {$next eq "" || [distance $flop $inst] < [distance $flop $next]} {
                set next $inst
            }
        }
        if {$next ne ""} break
    }
    set scan_in [$next findITerm SI]
    set link [$scan_in getNet]
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    $scan_in disconnect
    $scan_in connect [[$flop findITerm QN] getNet]
    puts "eco1: [$flop getName] on clock net [[[$flop findITerm CLK] getNet] getName] of [$nearest getName],\
        scan chain ahead of [$next getName]"
}

# legalize
proc new_cells {} {
    return [lmap inst [$::block getInsts] {
        if {[dict exists $::start_insts [$inst getName]]} continue
        set inst
    }]
}
proc legalize {} {
    set locked {}
    set wanted [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_insts [$inst getName]]} {
            dict set wanted $inst [$inst getLocation]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    timed detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_insts $name]} continue
        lassign [dict get $::start_insts $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            puts "eco1: start cell $name moved from $location to [$inst getLocation]"
            incr moved
        }
    }
    if {$moved} {
        error "eco1: $moved start cells moved in legalization"
    }
    set far 0
    dict for {inst location} $wanted {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set far [expr {max($far, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
    puts [format "eco1: %d new cells legalized, the farthest moved %.2f um" [dict size $wanted] \
        [expr {$far / double($::dbu)}]]
}
legalize

# parasitics
# New nets are estimated from placement with the release's scaled layers
# (flow/eco.tcl), since global route estimates stopped repair_design with
# EST-0104 after these edits. The other nets keep the input's SPEF, which
# misses the wire to the new pins of a changed start net.
proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco1 slack %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts "eco1 slack $label: [sta::endpoint_violation_count max] setup and\
        [sta::endpoint_violation_count min] hold violations,\
        [sta::max_slew_violation_count] slew violations"
}
set estimate_scale_r 1.2
set estimate_scale_c 1.5
source $flow_dir/estimate_layers.tcl
set_wire_rc -signal -layers {M2 M3 M4}
timed estimate_parasitics -placement
foreach corner {slow fast} {
    timed read_spef -corner $corner $spef
}
report_slack edited

proc changed_nets {} {
    set changed {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# repair
# dont_touch on all that the change left, margins of flow/eco.tcl
proc mark_dont_touch {value} {
    set changed [dict create]
    foreach net [changed_nets] {
        dict set changed $net 1
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $changed $net]} {
            $net setDoNotTouch $value
        }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_insts [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    return [dict size $changed]
}
puts "eco1: [mark_dont_touch 1] nets changed before repair"
set slew_margin 10
set setup_margin 3
set hold_margin 5
timed repair_design -slew_margin $slew_margin
timed repair_timing -setup -setup_margin $setup_margin

mark_dont_touch 0

# hold buffers
# Each endpoint on a new net gets buffers in front of its pin alone.
# repair_timing -hold buffered changed start nets at their drivers, which
# delayed start cells too, and stopped with RSZ-3009 on marked cells. Path
# queries after repair_timing stopped the tool on an assertion in
# sta::Properties, so the endpoints are read pin by pin.
proc repair_changed_hold {margin {setup_floor 30} {rounds 12}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach net [$::block getNets] {
            if {[dict exists $::start_nets [$net getName]]} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[get_property $pin slack_min] < $margin && [get_property $pin slack_max] >= $setup_floor} {
                    lappend pins $pin
                }
            }
        }
        if {$round == 1} {
            puts "eco1: hold endpoints on new nets: [lmap pin $pins {get_full_name $pin}]"
        }
        foreach pin $pins {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco1_hold \
                -net_name eco1_hold_net
        }
        incr total [llength $pins]
        if {![llength $pins]} break
    }
    puts "eco1: $total hold buffers in $round rounds"
}
timed repair_changed_hold $hold_margin
report_slack repaired
legalize

# dead cells
foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "eco1: new cell [$inst getName] drives nothing"
        }
    }
}

# rip-up
set changed [changed_nets]
set ripped 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
puts "eco1 nets changed: [llength $changed], $ripped of them had wires"

# held wires over new cells
# A new cell stands on sites that were free, and the wires over them were
# kept, so a held net's shape may lie over the cell's own shapes. The
# router does not judge two fixed shapes, and LVS found three such shorts
# (runs/eco1.rst), so each held net with a segment or via on a layer of a
# new cell's master, over that cell, is ripped up and routed too.
proc master_layers {master} {
    set layers [dict create]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach box [$master getObstructions] {
        dict set layers [[$box getTechLayer] getName] 1
    }
    return [dict keys $layers]
}
set covers {}
set union {}
foreach inst [new_cells] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend covers [list {*}$corners [master_layers [$inst getMaster]]]
    if {![llength $union]} {
        set union $corners
    } else {
        lassign $union ux1 uy1 ux2 uy2
        lassign $corners x1 y1 x2 y2
        set union [list [expr {min($ux1, $x1)}] [expr {min($uy1, $y1)}] [expr {max($ux2, $x2)}] \
            [expr {max($uy2, $y2)}]]
    }
}
lassign $union ux1 uy1 ux2 uy2
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set covered {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set over 0
    $paths begin $wire
    while {!$over && [$paths getNextPath $path]} {
        while {!$over && [$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set sx1 [$shape xMin]
            set sy1 [$shape yMin]
            set sx2 [$shape xMax]
            set sy2 [$shape yMax]
            if {$sx1 >= $ux2 || $sx2 <= $ux1 || $sy1 >= $uy2 || $sy2 <= $uy1} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers {}
                foreach via_box [$via getBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach cover $covers {
                lassign $cover x1 y1 x2 y2 cell_layers
                if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                    foreach layer $layers {
                        if {[lsearch -exact $cell_layers $layer] >= 0} {
                            set over 1
                        }
                    }
                }
            }
        }
    }
    if {$over} {
        odb::dbWire_destroy $wire
        lappend covered $net
    }
}
puts "eco1: [llength $covered] held nets with wires over new cells ripped up: [lmap net $covered {$net getName}]"
lappend changed {*}$covered

# detailed route
# The changed nets are routed in sessions of their own, with every other
# wire held as it is (route_in_sessions, eco1_wires.tcl), and their wires
# are encoded here; no other net's wires change in this database.
source $eco_dir/eco1_wires.tcl
lassign [route_in_sessions $stem [lmap net $changed {$net getName}] $threads $flow_dir "eco1 route"] \
    attempt route_time route_names
set unrouted [unrouted_nets]
foreach name $start_routed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco1: [llength $unrouted] nets have no wires after the route: [lrange [lsort -unique $unrouted] 0 9]"
}

# fill and output
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $output

# extraction and views
# The output's views and its comparison with the input (eco1_finish.tcl)
# are made beside the extraction, each in a session of its own.
write_sdc -no_timestamp ${stem}.sdc
set ::env(ECO1_FINISH_STEM) $stem
set finish [open "|openroad -no_init -exit -threads 1 $eco_dir/eco1_finish.tcl >${stem}_finish.log 2>@1" w]
set ::env(EXTRACT_ODB) $output
set ::env(EXTRACT_SPEF) ${stem}.spef
set extract_start [clock seconds]
exec openroad -no_init -exit -threads $threads $flow_dir/extract.tcl > ${stem}_extract.log 2>@1
puts "eco1: extraction took [expr {[clock seconds] - $extract_start}] s"
catch {close $finish}
if {[catch {puts [exec grep {^eco1 } ${stem}_finish.log]}] || ![file exists ${stem}.v]} {
    lappend failures "views and comparison, see ${stem}_finish.log"
}
if {![file exists ${stem}.spef]} {
    lappend failures "extraction, see ${stem}_extract.log"
}

# gds
# ORFS streams the DEF as the release's final stage does (do-gds), in the
# flow folder whose results hold the output.
if {[regexp {^(.*)/results/[^/]+/[^/]+/([^/]+)/6_final\.odb$} [file normalize $output] -> work_home variant]} {
    file mkdir $work_home/logs/asap7/vdsp/$variant
    set gds_start [clock seconds]
    if {[catch {exec env MAKEFLAGS= MAKELEVEL= make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/config.mk WORK_HOME=$work_home FLOW_VARIANT=$variant do-gds \
            > ${stem}_gds.log 2>@1}] || ![file exists ${stem}.gds]} {
        lappend failures "GDS, see ${stem}_gds.log"
    }
    puts "eco1: GDS took [expr {[clock seconds] - $gds_start}] s"
} else {
    lappend failures "GDS, because the output is not a flow's 6_final.odb"
}

# timing after
foreach session $before_sessions {
    finish_timing {*}$session
}
set after_sessions {}
foreach {mode sdc} [list flow ${stem}.sdc {*}[lrange $modes 2 end]] {
    lappend after_sessions [start_timing after $mode $sdc $output ${stem}.spef]
}
foreach session $after_sessions {
    finish_timing {*}$session
}

# summary
set cells [llength [lmap inst [new_cells] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
    set inst
}]]
puts "eco1 cells added: $cells, of which [dict size $new_flops] registers"
puts "eco1: took [expr {([clock seconds] - $start_time) / 60}] min"
if {[llength $failures]} {
    error "eco1: FAILED: [join $failures {; }]"
}
