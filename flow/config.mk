export DESIGN_NAME = vdsp
export DESIGN_NICKNAME = vdsp
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# cell flavours and corners
# LVT comes first, so it gives the flip-flops, tie cells and clock buffers.
# RVT is read for the input driver that the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
    'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/lane_regions.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
# The spine holds the central units in the middle of the core length. Its
# width leaves the west lane columns, which share their length with the
# program store, at about 64% utilization after scan. Macro, lane and pin
# placement and the floorplan check read it from here.
export SPINE_WIDTH = 64.8

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/tie_fanout.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lane_members.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supply_connect.tcl
export PLACE_DENSITY = 0.60
# At the default step coefficient of 1.05 global placement diverged after its
# routability pass (GPL-0307), and 1.02 converges.
export MAX_PLACE_STEP_COEF = 1.02

# routing layers
# Signals stay on M2 to M7 (M1 for pin access), M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and final report
include $(PROJECT_ROOT)/flow/route.mk
