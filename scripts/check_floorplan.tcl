set config $::env(CHECK_CONFIG)
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set settings {}
set file [open $config]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# a test case plants its fault in the database or the settings
if {$case ne ""} {
    source $case
}

set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc layer_number {name} {
    regexp {^M(\d+)$} $name -> number
    return $number
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# utilization and aspect
set property [odb::dbDoubleProperty_find $block synthesized_area]
if {$property eq "NULL"} {
    verdict utilization 0 "the floorplan recorded no synthesized area"
} else {
    set starting [expr {100 * [$property getValue] / $core_width / $core_height}]
    verdict utilization [expr {abs($starting - 46) <= 1.0}] \
        [format "%.1f%% at the floorplan (target 46%%), %.1f%% placed" $starting \
            [expr {100 * $cell_area / $core_width / $core_height}]]
}
# The upright program store sets the core height, so the width from 46%
# sets the aspect. The tolerance of 0.15 holds it within about 4% of 4:1.
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 4.0) <= 0.15}] \
    [format "core %.2f x %.2f um, %.2f:1 (target 4:1)" $core_width $core_height $aspect]

# macros: legal, placed, on the planned sides and orientations
set store {}
set banks {}
foreach macro $macros {
    switch [[$macro getMaster] getName] {
        fakeram_256x128 { lappend store $macro }
        fakeregfile_128x64 { lappend banks $macro }
    }
}
set legal [expr {[llength $store] == 1 && [llength $banks] == 8}]
set detail "[llength $store] program store, [llength $banks] banks"
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        set legal 0
        append detail ", [$macro getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        set legal 0
        append detail ", [$macro getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set legal 0
            append detail ", [$macro getName] overlaps [$other getName]"
        }
    }
}
verdict macros $legal $detail
if {!$legal} {
    puts "stopped: the macro checks below need one program store and eight banks"
    exit 1
}

set store [lindex $store 0]
set store_box [$store getBBox]
set spine_width [expr {round([dict get $settings SPINE_WIDTH] * $dbu)}]
set spine_left [expr {([$core xMin] + [$core xMax] - $spine_width) / 2}]
set spine_right [expr {$spine_left + $spine_width}]
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4 getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set off_track 0
set facing_east 1
foreach iterm [$store getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
        incr off_track
    }
    if {[$box xMax] != [$store_box xMax]} {
        set facing_east 0
    }
}
verdict store_orientation [expr {[$store getOrient] eq "MY" && $facing_east &&
    [$store_box xMin] == [$core xMin] && [$store_box yMax] == [$core yMax] && $off_track == 0}] \
    [format "%s, west at %.3f (core %.3f), top at %.3f (core %.3f), pins on the east edge %s, %d pins off M4 tracks" \
        [$store getOrient] [um [$store_box xMin]] [um [$core xMin]] [um [$store_box yMax]] [um [$core yMax]] \
        [expr {$facing_east ? "yes" : "no"}] $off_track]

set wrong {}
set west_banks 0
foreach bank $banks {
    set box [$bank getBBox]
    set west [expr {[$box xMax] <= $spine_left}]
    set east [expr {[$box xMin] >= $spine_right}]
    incr west_banks $west
    set expected [expr {$west ? "MY" : "R0"}]
    if {!($west || $east) || [$bank getOrient] ne $expected || [$box yMax] != [$core yMax]} {
        lappend wrong "[$bank getName] [$bank getOrient]"
    }
}
verdict bank_orientation [expr {![llength $wrong] && $west_banks == 4}] \
    [expr {[llength $wrong] ? "wrong: $wrong" : "$west_banks west of the spine MY, [expr {8 - $west_banks}] east R0, all flush north"}]

# gaps between macros in the row, and to the core edges: 0 or at least 14 um
set edges [list [$core xMin]]
foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    lappend edges [[$macro getBBox] xMin] [[$macro getBBox] xMax]
}
lappend edges [$core xMax]
set narrow {}
foreach {left right} $edges {
    set gap [um [expr {$right - $left}]]
    if {$gap > 0 && $gap < 14.0} {
        lappend narrow [format "%.3f at x %.3f" $gap [um $left]]
    }
}
# a strip lower than one row holds no row, so it needs no taps
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach macro $macros {
    set gap [um [expr {[[$macro getBBox] yMin] - [$core yMin]}]]
    if {$gap >= $row_height && $gap < 14.0} {
        lappend narrow [format "%.3f under %s" $gap [$macro getName]]
    }
}
verdict macro_gaps [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? "under 14 um: $narrow" : "every gap 0 or at least 14 um"}]

# pins: sides and layers
set misplaced {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match isp_* $name]} {
        set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $spine_left && [$box xMax] <= $spine_right}]
    } elseif {[string match noc_* $name]} {
        set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $spine_left && [$box xMax] <= $spine_right}]
    } else {
        set ok [expr {[$box xMin] == [$die xMin]}]
    }
    if {!$ok || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend misplaced $name
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "isp north and noc south over the spine, the rest west"}]

# routing layers: signals M1 to M7, supplies on M9
set routing [layer_number [dict get $settings MAX_ROUTING_LAYER]]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
            if {($signal && [layer_number $layer] > 7) || (!$signal && $layer ne "M9")} {
                lappend high "[$bterm getName] $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH && [layer_number [[$decoder getLayer] getName]] > 7} {
            lappend high "[$net getName] wire"
            break
        }
    }
}
verdict routing_layers [expr {$routing <= 7 && ![llength $high]}] \
    "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER][expr {[llength $high] ? ", above M7: [lrange $high 0 9]" : ", no signal above M7, supply pins on M9"}]"

# supplies: every cell and macro on VDD and VSS
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {![llength $open]}] \
    [expr {[llength $open] ? "[llength $open] supply pins open: [lrange $open 0 4]" : "every supply pin on VDD or VSS"}]
foreach supply {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $supply} message]}]
    verdict grid_$supply $ok [expr {$ok ? "check_power_grid clean" : $message}]
}

# lane regions: each lane's cells inside its column
set outside {}
set members 0
foreach region [$block getRegions] {
    if {![regexp {^lane_(\d+)$} [$region getName] -> lane]} continue
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {![regexp "^gen_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\[./\]" [$inst getName]]} continue
        incr members
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
            [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            lappend outside [$inst getName]
        }
    }
}
verdict lane_regions [expr {[llength [$block getRegions]] >= 16 && $members > 0 && ![llength $outside]}] \
    "[llength [$block getRegions]] regions, $members lane cells, [llength $outside] outside their column"

# scan chains: traced from each scan_out back to its scan_in through buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trace_back {net} {
    set block [ord::get_db_block]
    while 1 {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list logic $inst]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set seen [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set step [trace_back [$port getNet]]
    set length 0
    if {[lindex $step 0] eq "flop" && [string match u_reset_sync*first* [[lindex $step 1] getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer's first stage"
    }
    while {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        if {[dict exists $seen $flop]} {
            lappend chain_faults "[$flop getName] twice"
            break
        }
        dict set seen $flop $chain
        incr length
        set step [trace_back [[$flop findITerm SI] getNet]]
    }
    if {$step ne [list port "scan_in\[$chain\]"]} {
        lappend chain_faults "chain $chain starts at $step"
    }
    lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $seen]}]
set enable_open 0
foreach flop $scan_flops {
    if {[trace_back [[$flop findITerm SE] getNet]] ne {port scan_en}} {
        incr enable_open
    }
}
verdict scan_chains [expr {![llength $chain_faults] && $unchained == 0 && $enable_open == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, chains of [join $lengths { }], $unchained unchained, $enable_open without scan_en[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 4]" : ""}]"

# cell flavours
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
verdict slvt_share [expr {$share <= 25.0}] [format "%d of %d cells SLVT, %.1f%% (at most 25%%)" $slvt $cells $share]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
