# clock tree
# Timing repair after the tree runs in the hook, once the constraints have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_setup.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_repair.tcl
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# timing repair, in ps
# Hold is repaired with a margin at both corners, because sign-off extracts
# each corner alone and the flow's estimate is a few ps optimistic.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Slew and capacitance are repaired with margin, because nets grow longer
# from placement to global route and again in detailed routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_finish.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/supply_connect.tcl
export POST_FILLCELL_TCL = $(PROJECT_ROOT)/flow/supply_connect.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_timing.tcl
