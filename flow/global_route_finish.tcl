source [file join [file dirname [info script]] supply_connect.tcl]

# The hold leftovers of the stage are buffered in a session of their own
# after it (flow/grt_hold.tcl), which writes these parasitics again.

# global route parasitics, to judge the clock tree with make targets
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
