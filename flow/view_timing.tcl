# one corner only
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format slack_only
write_timing_model -library_name vdsp_$::env(VIEWS_CORNER) -cell_name vdsp $::env(VIEWS_LIBERTY)
