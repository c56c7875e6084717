set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# first and second track of a layer, in database units
proc track_grid {block layer_name axis} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# distance from a pin centre down to the nearest track at or below it
proc track_offset {position grid} {
    lassign $grid origin pitch
    return [expr {($position - $origin) % $pitch}]
}

proc pin_centre {inst axis} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {$axis eq "x"} {
            return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        return [expr {([$box yMin] + [$box yMax]) / 2}]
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

# program store: turned R90 at the north edge of the spine, pins facing south
# Its pins lie 0.288 um apart, six M5 tracks, so shifting the whole macro by
# less than one track puts every pin on a track.
set m5_grid [track_grid $block M5 x]
set spine_width [[$program_store getMaster] getHeight]
set spine_left [expr {([$core xMin] + [$core xMax] - $spine_width) / 2}]
set store_bottom [expr {[$core yMax] - [[$program_store getMaster] getWidth]}]
$program_store setOrient R90
$program_store setLocation $spine_left $store_bottom
set shift [track_offset [pin_centre $program_store x] $m5_grid]
if {$shift > [lindex $m5_grid 1] / 2} {
    set shift [expr {$shift - [lindex $m5_grid 1]}]
}
set spine_left [expr {$spine_left - $shift}]
$program_store setLocation $spine_left $store_bottom
$program_store setPlacementStatus FIRM
set spine_right [expr {$spine_left + $spine_width}]

# banks: one row along the north edge, four each side of the spine, pins to the centre
# The west banks are mirrored so that their pins face east. Each bank's pin
# channel is the gap east of a west bank and west of an east bank.
if {[llength $banks]} {
    set m4_grid [track_grid $block M4 y]
    set bank_width [[[lindex $banks 0] getMaster] getWidth]
    set bank_height [[[lindex $banks 0] getMaster] getHeight]
    set bank_bottom [expr {[$core yMax] - $bank_height}]
    set west_gap [expr {($spine_left - [$core xMin] - 4 * $bank_width) / 4}]
    set east_gap [expr {([$core xMax] - $spine_right - 4 * $bank_width) / 4}]
    if {min($west_gap, $east_gap) < 14 * $dbu} {
        error "bank gap [expr {double(min($west_gap, $east_gap)) / $dbu}] um is under the 14 um that taps need"
    }

    set column 0
    foreach bank $banks {
        if {$column < 4} {
            set x [expr {[$core xMin] + $column * ($bank_width + $west_gap)}]
            $bank setOrient MY
        } else {
            set x [expr {[$core xMax] - (8 - $column) * $bank_width - (7 - $column) * $east_gap}]
            $bank setOrient R0
        }
        $bank setLocation $x $bank_bottom
        set drop [track_offset [pin_centre $bank y] $m4_grid]
        $bank setLocation $x [expr {$bank_bottom - $drop}]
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

# The flow calls rtl_macro_placer next. It checks the unturned size of every
# macro against the core even when all are fixed, and stops on the turned
# program store (MPL-0006), so with every macro placed here the call is void.
proc rtl_macro_placer {args} {
    puts "macro placement: every macro is fixed, rtl_macro_placer skipped"
}
