# The report above annotates the parasitics once for both corners. Each
# corner reads them for itself here, as sign-off does.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "final timing: extracted parasitics, each corner annotated"
foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_clock_skew
