# lane columns south of the bank row, lanes 0 to 7 between the program store and
# the spine, 8 to 15 east of the spine
# The placers keep other cells out of a region, so each column leaves a
# channel of 1.08 um on both sides, where buffers of shared nets are
# legalized within reach. The program store keeps a channel of 2.16 um more
# along its pin edge, for its own registers and for the buffers of the west
# pins, which stand beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spine_width [expr {round($::env(SPINE_WIDTH) * $dbu)}]
set spine_left [expr {([$core xMin] + [$core xMax] - $spine_width) / 2}]
set spine_right [expr {$spine_left + $spine_width}]
set west_end [$core xMin]
set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            set west_end [expr {[$box xMax] + round(2.16 * $dbu)}]
        }
        fakeregfile_128x64 {
            set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
        }
    }
}

# region edges fall on sites and rows, so that no legal cell straddles one
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set top [expr {[$core yMin] + ($bank_bottom - round(1.0 * $dbu) - [$core yMin]) / $row * $row}]
set channel [expr {round(1.08 * $dbu)}]
set west_pitch [expr {($spine_left - $west_end) / 8}]
set east_pitch [expr {([$core xMax] - $spine_right) / 8}]

for {set lane 0} {$lane < 16} {incr lane} {
    if {$lane < 8} {
        set left [expr {$west_end + $lane * $west_pitch}]
        set right [expr {$left + $west_pitch}]
    } else {
        set left [expr {$spine_right + ($lane - 8) * $east_pitch}]
        set right [expr {$left + $east_pitch}]
    }
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    set left [expr {[$core xMin] + ($left + $channel - [$core xMin] + $site - 1) / $site * $site}]
    set right [expr {[$core xMin] + ($right - $channel - [$core xMin]) / $site * $site}]
    odb::dbBox_create $region $left [$core yMin] $right $top
    odb::dbGroup_create $region lane_$lane
}

source [file join [file dirname [info script]] lane_members.tcl]
