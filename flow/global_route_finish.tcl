source [file join [file dirname [info script]] supply_connect.tcl]

# global route parasitics, to judge the clock tree with make targets
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
