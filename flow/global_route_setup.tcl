# Most first-pass violations of the detailed router were end-of-line and
# short errors on M2 (route-1), so global routing leaves more of M2 and M3
# free for pin access and moves length to M4 and up, which carry 50% and
# less.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# The global route step repairs and legalizes with no hook in between, so
# its legalizer is wrapped to let new buffers join their lanes first.
set ::lane_members_script [file join [file dirname [info script]] lane_members.tcl]
rename detailed_placement legalize_cells
proc detailed_placement {args} {
    uplevel #0 [list source $::lane_members_script]
    legalize_cells {*}$args
}

# Setup is repaired at global route with a margin. The flow's estimate there
# read +0.1 ps after repair while the routed and extracted database read
# -40.6 ps at SS (route-2), so the margin covers what routing adds and the
# routed repair round has only swaps left to do.
set ::env(SETUP_SLACK_MARGIN) 30
