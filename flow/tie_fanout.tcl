# Timing-driven global placement removes the buffer behind a tie cell, which
# leaves one tie driving loads in several lanes, so each load gets its own tie
# again ahead of repair.
foreach tie [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */$cell/$port] 0]
}
