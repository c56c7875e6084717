# The program store stands upright at the west end, so the core is as tall as
# the smallest multiple of 2.16 um that holds it. At 2.16 um rows and
# M4 tracks meet, so with the core's bottom and top on that grid the store and
# the banks flush with the north edge have every pin on an M4 track. The
# south margin is 2.16 um for that reason, the others 1.08 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design_area 0.0
set store_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "fakeram_256x128"} {
        set store_height [expr {double([$master getHeight]) / $dbu}]
    }
}
if {$store_height == 0.0} {
    error "the netlist has no fakeram_256x128"
}

set grid 2.16
set margin 1.08
set core_bottom 2.16
set core_height [expr {ceil($store_height / $grid) * $grid}]
# The width was fixed at RTL freeze, when 46% utilization of the synthesized
# area gave 304 steps of 1.08 um. Later netlist changes leave it there, so the
# outline that chip integration plans with stays as it is.
set core_width [expr {304 * 1.08}]

odb::dbDoubleProperty_create $block synthesized_area $design_area
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $core_bottom \
    [expr {$margin + $core_width}] [expr {$core_bottom + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $core_width}] [expr {$core_bottom + $core_height + $margin}]]
puts [format "outline: design %.1f um2, core %.2f x %.2f um, %.1f%% utilization, aspect %.2f" \
    $design_area $core_width $core_height \
    [expr {100 * $design_area / $core_width / $core_height}] [expr {$core_width / $core_height}]]
