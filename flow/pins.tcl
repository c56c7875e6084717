# Pins sit on the die edge, on M5 tracks along the north and south edges and
# on M4 tracks along the west edge, spread evenly over their span. The west
# pins stand beside the program store, which blocks M1 to M4, so their wires
# rise to M5 in the die margin and cross the store on M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc place_row {names layer side first last} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$side eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set step [expr {($last - $first) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $side {
            north { set location [list $along [$die yMax]] }
            south { set location [list $along [$die yMin]] }
            west { set location [list [$die xMin] $along] }
        }
        set size [expr {$side eq "west" ? {0.096 0.024} : {0.024 0.096}}]
        place_pin -pin_name $name -layer $layer -pin_size $size \
            -location [list [expr {double([lindex $location 0]) / $dbu}] \
                [expr {double([lindex $location 1]) / $dbu}]] -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# isp stream on the north edge and noc stream on the south edge, over the spine
set spine_width [expr {round($::env(SPINE_WIDTH) * $dbu)}]
set spine_left [expr {([$core xMin] + [$core xMax] - $spine_width) / 2}]
set spine_right [expr {$spine_left + $spine_width}]
place_row [concat [bus isp_tdata 128] isp_tvalid isp_tlast [bus isp_tuser 2] isp_tready] \
    M5 north $spine_left $spine_right
place_row [concat [bus noc_tdata 128] noc_tvalid noc_tlast noc_tuser noc_tready] \
    M5 south $spine_left $spine_right

# west edge: each chain's scan pins at the height of its band, clock and reset at mid height
set west {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == 7} {
        lappend west scan_en test_mode clk rst_n irq
    }
}
place_row $west M4 west [$core yMin] [$core yMax]
