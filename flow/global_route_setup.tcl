# The global route step repairs and legalizes with no hook in between, so
# its legalizer is wrapped to let new buffers join their lanes first.
set ::lane_members_script [file join [file dirname [info script]] lane_members.tcl]
rename detailed_placement legalize_cells
proc detailed_placement {args} {
    uplevel #0 [list source $::lane_members_script]
    legalize_cells {*}$args
}
