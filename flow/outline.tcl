# The core takes the synthesized cells and macros at 46% utilization with a
# 4:1 aspect ratio. Its edges fall on 1.08 um, the row height times four, and
# its top on a multiple of 2.16 um, where rows and M4 tracks meet, so that
# the macros flush with the north edge have every pin on an M4 track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization 0.46
set aspect 4.0
set margin 1.08
set core_area [expr {$design_area / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_top [expr {round(($margin + $core_height) / 2.16) * 2.16}]
set core_height [expr {$core_top - $margin}]
set core_width [expr {round($core_area / $core_height / 1.08) * 1.08}]

odb::dbDoubleProperty_create $block synthesized_area $design_area
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "outline: design %.1f um2, core %.2f x %.2f um, %.1f%% utilization, aspect %.2f" \
    $design_area $core_width $core_height \
    [expr {100 * $design_area / $core_width / $core_height}] [expr {$core_width / $core_height}]]
