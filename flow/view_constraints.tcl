define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(VIEWS_ODB)

# ASAP7 has one RC set, so both corners read the same extraction
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# The port delays are measured against the mean arrival of the built tree,
# so the parasitics come first, and both corners are loaded so that the
# reference register suits both.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_CONSTRAINTS)
