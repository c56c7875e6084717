# Timing-driven global placement removes the buffer behind a tie cell, which
# leaves one tie driving loads in several lanes, so each load gets its own tie
# again ahead of repair. LVT, the first flavour, gives the tie cells.
foreach pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0 [lindex [get_lib_pins */$pin] 0]
}
