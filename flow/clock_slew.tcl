# Clock pins at the typical corner
# Sign-off holds every clock pin to 60 ps at the typical corner, which the
# flow's slow and fast corners don't show. This session loads the typical
# corner alone, reads the given parasitics and writes one line for each
# clock net with a sink over the limit less the margin: the net, its driver,
# the driver's cell and the worst sink slew in ps.
foreach lib $::env(CLOCK_SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)

set limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
if {![llength $pins]} {
    error "clock_slew: no clock pin found"
}
set worst 0.0
set worst_pin ""
set nets [dict create]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "clock_slew: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $slew} {
        dict set nets $name [list $slew $net]
    }
}

set out [open $::env(CLOCK_SLEW_OUT) w]
dict for {name entry} $nets {
    lassign $entry slew net
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "clock_slew: net $name has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    puts $out [format "%s %s %s %.1f" $name [get_full_name $cell] [get_property $cell ref_name] $slew]
}
close $out
puts [format "clock_slew: %d clock pins, worst %.1f ps at %s, %d nets over %.1f ps" \
    [llength $pins] $worst $worst_pin [dict size $nets] $limit]
