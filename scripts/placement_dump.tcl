read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the flow adds keep the hierarchy of the net they were put on,
# so u_lsu/place8613 is a repair buffer and not load-store logic. They are
# told apart by these leaf names.
set flow_names {
    {^(place|wire|hold|rebuffer|split|clone|buffer|clkload|max_length|load_slew|fanout|gain)[0-9]+$}
    {^(input|output|clock_balance|cts|grt|eco)[0-9]+$}
    {^clkbuf_} {^delaybuf_} {^hold_(grt|eco)[0-9]*$} {_clock_buffer$} {^scan_out[0-9]+_buffer$}
}

proc box_um {box} {
    global dbu
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [format %.3f [expr {double($value) / $dbu}]]
    }
    return [join $values]
}

set out [open $::env(PICTURE_DUMP) w]
puts $out "die [box_um [$block getDieArea]]"

# macros and cells
set skipped {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in $skipped || [string match ENDCAP* $type]} continue
    # clock tree buffers take the name of the net, escaped slash and all
    set path {}
    foreach level [split [string map {\\/ \x01} [$inst getName]] /] {
        lappend path [string map {\x01 / \\ {}} $level]
    }
    if {[$master isBlock]} {
        puts $out "macro [join $path /] [$master getName] [box_um [$inst getBBox]]"
        continue
    }
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "-"}]
    set kind logic
    foreach pattern $flow_names {
        if {[regexp $pattern [lindex $path end]]} {
            set kind flow
            break
        }
    }
    puts $out "cell $unit $kind [box_um [$inst getBBox]]"
}

# signal pins, at the centre of their first shape
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            puts $out [format "pin %s %.3f %.3f" [$bterm getName] $x $y]
            break
        }
        break
    }
}
close $out
