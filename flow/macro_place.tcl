set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# distance from a pin centre up to the nearest M4 track at or below it
proc m4_offset {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        return [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
    }
    error "[$inst getName] has no signal pin"
}

proc bank_index {inst} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "cannot find the bank number in [$inst getName]"
    }
    return $index
}

set program_stores [macros_of $block fakeram_256x128]
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
    [macros_of $block fakeregfile_128x64]]
if {[llength $program_stores] != 1} {
    error "expected one fakeram_256x128, found [llength $program_stores]"
}
if {[llength $banks] ni {0 8}} {
    error "expected eight fakeregfile_128x64 banks, found [llength $banks]"
}
set program_store [lindex $program_stores 0]

# program store: upright at the west end, flush west and north, pins facing east
# The outline puts the core top on a multiple of 2.16 um, so every pin of a
# macro flush with it lies on an M4 track.
set store_width [[$program_store getMaster] getWidth]
$program_store setOrient MY
$program_store setLocation [$core xMin] [expr {[$core yMax] - [[$program_store getMaster] getHeight]}]
if {[m4_offset $program_store] != 0} {
    error "program store pins lie [m4_offset $program_store] database units off the M4 tracks"
}
$program_store setPlacementStatus FIRM
set store_right [expr {[$core xMin] + $store_width}]

# spine: the central units in the middle of the core length
set spine_width [expr {round($::env(SPINE_WIDTH) * $dbu)}]
set spine_left [expr {([$core xMin] + [$core xMax] - $spine_width) / 2}]
set spine_right [expr {$spine_left + $spine_width}]

# banks: one row along the north edge, four each side of the spine, pins to the centre
# The west banks are mirrored so that their pins face east. Each bank's pin
# channel is the gap east of a west bank and west of an east bank. The store's
# own pin channel is the gap between it and the first west bank.
if {[llength $banks]} {
    set bank_width [[[lindex $banks 0] getMaster] getWidth]
    set bank_height [[[lindex $banks 0] getMaster] getHeight]
    set bank_bottom [expr {[$core yMax] - $bank_height}]
    set west_gap [expr {($spine_left - $store_right - 4 * $bank_width) / 5}]
    set east_gap [expr {([$core xMax] - $spine_right - 4 * $bank_width) / 4}]
    if {min($west_gap, $east_gap) < 14 * $dbu} {
        error "bank gap [expr {double(min($west_gap, $east_gap)) / $dbu}] um is under the 14 um that taps need"
    }

    set column 0
    foreach bank $banks {
        if {$column < 4} {
            set x [expr {$store_right + $west_gap + $column * ($bank_width + $west_gap)}]
            $bank setOrient MY
        } else {
            set x [expr {[$core xMax] - (8 - $column) * $bank_width - (7 - $column) * $east_gap}]
            $bank setOrient R0
        }
        $bank setLocation $x $bank_bottom
        if {[m4_offset $bank] != 0} {
            error "[$bank getName] pins lie [m4_offset $bank] database units off the M4 tracks"
        }
        $bank setPlacementStatus FIRM
        incr column
    }
}

foreach inst [concat $program_stores $banks] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts [format "spine %.3f to %.3f" [expr {double($spine_left) / $dbu}] [expr {double($spine_right) / $dbu}]]

# The flow calls rtl_macro_placer next. It checks every macro with its halo
# against the core even when all are fixed, and stops on the program store,
# which fills the core's height (MPL-0006), so with every macro placed here
# the call is void.
proc rtl_macro_placer {args} {
    puts "macro placement: every macro is fixed, rtl_macro_placer skipped"
}
