source signoff/targets.tcl
set script [file normalize [info script]]
set database $::env(TARGETS_ODB)
set spef [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : "[file rootname $database].spef"}]
set case [expr {[info exists ::env(TARGETS_CASE)] ? $::env(TARGETS_CASE) : ""}]
set corner [expr {[info exists ::env(TARGETS_CORNER)] ? $::env(TARGETS_CORNER) : ""}]
set corners {slow fast}

set failures 0
proc verdict {name ok figure limit} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name $figure ($limit)"
    if {!$ok} {
        incr failures
    }
}

proc detail {text} {
    puts "  $text"
}

proc between {name value range format unit} {
    lassign $range low high
    verdict $name [expr {$value >= $low && $value <= $high}] [format $format $value]$unit \
        [format "$format to $format" $low $high]$unit
}

proc budget {name value} {
    global limits
    set limit [dict get $limits [regsub {_(slow|fast)$} $name {}]]
    if {$limit eq ""} {
        verdict $name 0 [format "%.1f ps" $value] "no budget in the specification"
    } else {
        verdict $name [expr {$value <= $limit}] [format "%.1f ps" $value] [format "at most %.1f ps" $limit]
    }
}

proc finish {} {
    global failures
    puts "TARGETS [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

if {![file exists $database]} {
    verdict database 0 missing $database
    finish
}

# clock tree at one corner
# Each corner is timed in a session of its own, because several corners
# loaded in one session mix their delays.
if {$corner ne ""} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set tag [dict get {slow SS fast FF} $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $database
    set block [ord::get_db_block]
    if {$case ne ""} {
        source $case
    }

    if {$spef eq ""} {
        source $platform/setRC.tcl
        # the clock tree step estimates clock wires on M5
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated parasitics"
    } elseif {[file exists $spef] || [file exists [file rootname $spef]_$corner.spef]} {
        # global routing writes one estimate a corner
        if {![file exists $spef]} {
            set spef [file rootname $spef]_$corner.spef
        }
        read_spef $spef
        set parasitics "parasitics from [file tail $spef]"

        # A SPEF of another database leaves nets of this one without
        # parasitics. Drivers without a load (clkload*, unused SRAM outputs)
        # need none.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set bare 0
        foreach line [split [sta::redirect_string_end] \n] {
            set pin [sta::find_pin [string trim $line]]
            if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
            if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
                incr bare
            }
        }
        if {$bare} {
            verdict clock_parasitics_$corner 0 "$bare loaded nets without parasitics" "every loaded net in [file tail $spef]"
            puts "corner $corner done"
            exit 1
        }
    } else {
        verdict clock_parasitics_$corner 0 missing $spef
        puts "corner $corner done"
        exit 1
    }
    set clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    # The derates are symmetric, so the mean of the early and the late
    # arrival is the arrival without them.
    proc arrival {pin} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            return ""
        }
        return [expr {($early + $late) / 2.0}]
    }

    proc spread {values} {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }

    set flops {}
    set srams {}
    set unclocked 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    lappend srams $pin
                }
            }
        }
    }
    foreach pin [all_registers -clock_pins] {
        if {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
            lappend flops $pin
        }
    }
    foreach group {flops srams} {
        set ${group}_arrivals {}
        foreach pin [set $group] {
            set time [arrival $pin]
            if {$time eq ""} {
                incr unclocked
            } else {
                lappend ${group}_arrivals $time
            }
        }
    }

    if {$unclocked || ![llength $flops_arrivals] || ![llength $srams_arrivals]} {
        verdict clock_arrival_$corner 0 "$unclocked of [expr {[llength $flops] + [llength $srams]}] clock pins without an arrival" \
            "every register and SRAM clock pin clocked"
        puts "corner $corner done"
        exit 1
    }

    lassign [spread $flops_arrivals] low mean high
    budget insertion_delay_$corner $high
    detail [format "%d flip-flops at %s with %s: min %.1f, mean %.1f, max %.1f ps" \
        [llength $flops] $tag $parasitics $low $mean $high]
    budget clock_skew_$corner [expr {$high - $low}]
    set flops_mean $mean

    lassign [spread $srams_arrivals] low mean high
    budget sram_clock_skew_$corner [expr {$high - $low}]
    detail [format "%d SRAM clock pins: min %.1f, mean %.1f, max %.1f ps, %.1f ps ahead of the flip-flops' mean" \
        [llength $srams] $low $mean $high [expr {$flops_mean - $mean}]]
    puts "corner $corner done"
    exit [expr {$failures ? 1 : 0}]
}

# outline, cells and flavours
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$case ne ""} {
    source $case
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Fill, decap (CORE SPACER in the kit's LEF) and taps are left out of every
# figure. Fill would bring a routed core to 100%, and these LVT cells would
# dilute the SLVT share.
set macros 0
set macro_area 0.0
set cells 0
set cell_area 0.0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# utilization
# Utilization is cells and macros over the core, as the outline was sized.
# The starting figure takes the cells of the synthesized netlist, which the
# floorplan recorded in the database.
set property [odb::dbDoubleProperty_find $block synthesized_area]
if {$property eq "NULL"} {
    verdict utilization_start 0 unknown [format "%.1f to %.1f%%" {*}[dict get $limits utilization_start]]
    detail "the database records no synthesized area"
} else {
    set synthesized [$property getValue]
    between utilization_start [expr {100 * $synthesized / $core_area}] [dict get $limits utilization_start] %.1f %
    detail [format "synthesized cells and macros %.1f um2 in a core of %.1f um2, cells alone %.1f%% of the core less macros" \
        $synthesized $core_area [expr {100 * ($synthesized - $macro_area) / ($core_area - $macro_area)}]]
}
detail [format "placed cells and macros %.1f um2, %.1f%% of the core, cells alone %.1f%% of the core less macros" \
    [expr {$cell_area + $macro_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# aspect
between aspect_ratio [expr {$die_width / $die_height}] [dict get $limits aspect_ratio] %.2f ""
detail [format "die %.2f x %.2f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
between aspect_core [expr {$core_width / $core_height}] [dict get $limits aspect_ratio] %.2f ""
detail [format "core %.2f x %.2f um, %.1f um2" $core_width $core_height $core_area]

# flavours
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$cells && $share <= [dict get $limits slvt_share]}] [format "%.1f%%" $share] \
    [format "at most %.0f%%" [dict get $limits slvt_share]]
detail "$slvt of $cells cells SLVT (masters ending _SL), fill, decap and taps left out"

# placed cells
lassign [dict get $limits placed_cells] low high
verdict placed_cells [expr {$cells >= $low && $cells <= $high && !$unplaced}] $cells "$low to $high, none unplaced"
detail "standard cells without fill, decap and taps, $unplaced unplaced, $macros macros besides"

# clock tree at each corner
foreach session_corner $corners {
    set ::env(TARGETS_CORNER) $session_corner
    catch {exec openroad -no_init -exit -threads [thread_count] $script 2>@1} output
    unset ::env(TARGETS_CORNER)
    set done 0
    foreach line [split $output \n] {
        if {[regexp {^(PASS|FAIL) } $line] || [string match "  *" $line] || [string match {\[ERROR*} $line]} {
            puts $line
        }
        if {[string match "FAIL *" $line]} {
            incr failures
        }
        if {$line eq "corner $session_corner done"} {
            set done 1
        }
    }
    if {!$done} {
        verdict clock_$session_corner 0 "session ended early" "a result at every corner"
        puts [join [lrange [split $output \n] end-10 end] \n]
    }
}
set missing {}
foreach name {slow fast} {
    if {$name ni $corners} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    verdict clock_corners 0 "[join $missing { and }] not timed" "slow and fast"
}

finish
