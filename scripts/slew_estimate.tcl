# Estimated against extracted slew of a routed database, net by net
# For each net with a load pin at 100 ps or more at SS, the worst load slew
# on the global route's estimate and on the extracted parasitics, one line a
# net: name, estimate, extraction (ps). The signal layers M2 to M7 take the
# platform's resistance and capacitance times SLEW_ESTIMATE_R and
# SLEW_ESTIMATE_C, as the repair round (flow/eco.tcl) can set them.
define_corners slow
foreach lib $::env(SLEW_ESTIMATE_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(SLEW_ESTIMATE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_ESTIMATE_SDC)
set_propagated_clock [all_clocks]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set estimate_scale_r $::env(SLEW_ESTIMATE_R)
set estimate_scale_c $::env(SLEW_ESTIMATE_C)
source [file join [file dirname [info script]] .. flow estimate_layers.tcl]

# the routed database's guides give the global routes
global_route -start_incremental

proc worst_load_slews {} {
    set slews [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < 100} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {![dict exists $slews $name] || [dict get $slews $name] < $slew} {
            dict set slews $name $slew
        }
    }
    return $slews
}
estimate_parasitics -global_routing
set estimated [worst_load_slews]
read_spef $::env(SLEW_ESTIMATE_SPEF)
set extracted [worst_load_slews]
if {![dict size $estimated] || ![dict size $extracted]} {
    error "slew_estimate: no load pin at 100 ps or more ([dict size $estimated] estimated,\
        [dict size $extracted] extracted)"
}
set file [open $::env(SLEW_ESTIMATE_OUT) w]
dict for {name slew} $extracted {
    puts $file [list $name [expr {[dict exists $estimated $name] ? [dict get $estimated $name] : 0}] $slew]
}
close $file
puts "slew_estimate: [dict size $estimated] nets estimated and [dict size $extracted] extracted at 100 ps or more"
