FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3

BUILD = build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7/vdsp/base
TIMING = $(BUILD)/timing

# The platform sets DONT_USE_CELLS unconditionally, so the list goes on the
# command line. It drops the platform's ICG* and SDF* entries, because the RTL
# instantiates the clock gate and the flow swaps in scan flip-flops, and adds
# DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(BUILD) NUM_CORES=$(THREADS)

# Synthesis maps to LVT and RVT only. ABC's delay mapping with SLVT available
# made 39% of the cells SLVT, against the 25% allowed, while timing repair
# swaps only the critical cells to SLVT.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
OPENROAD = openroad -no_init -exit -threads $(THREADS)

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOOLS := $(shell yosys -V; openroad -version)
SDC = constraints/flow.sdc constraints/clock.tcl constraints/ports.tcl
# The layout is synthesised from the RTL without the fill's busy repair,
# which the repair round makes on the routed database (flow/busy_repair.tcl).
# The files that the repair changes are taken back in build/flow/layout_rtl.
LAYOUT_RTL_DIR = $(BUILD)/layout_rtl
BUSY_REPAIR_FILES = rtl/roi_fill.sv rtl/stream_in.sv
LAYOUT_RTL = $(foreach file,$(RTL),$(if $(filter $(file),$(BUSY_REPAIR_FILES)),$(LAYOUT_RTL_DIR)/$(file),$(file)))
YOSYS_INPUTS = design.json $(LAYOUT_RTL) flow/config.mk
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/lane_regions.tcl \
    flow/lane_members.tcl flow/pdn.tcl flow/pins.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/supply_connect.tcl flow/tie_fanout.tcl
CTS_INPUTS = flow/route.mk flow/clock_tree_setup.tcl flow/clock_tree_repair.tcl flow/clock_tree_balance.tcl
ROUTE_INPUTS = flow/global_route_setup.tcl flow/global_route_finish.tcl flow/hold_leftovers.tcl flow/grt_hold.tcl
DROUTE_INPUTS = flow/route_part.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_common.tcl flow/busy_repair.tcl flow/eco_route.tcl flow/sram_clock_taps.tcl flow/estimate_layers.tcl flow/extract.tcl flow/clock_slew.tcl flow/hold_leftovers.tcl flow/final_layers.tcl flow/lane_members.tcl
HOLD_INPUTS = flow/hold_eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/extract.tcl flow/final_layers.tcl flow/lane_members.tcl
FINAL_INPUTS = flow/final_layers.tcl flow/final_timing.tcl

.PHONY: all synth repaired-synth floorplan place cts grt routed route final ci ci-function ci-xcheck ci-bench ci-flow \
    check-floorplan check-floorplan-cases early ci-scan timing-place congestion-place picture dr1 FORCE
all: ci-flow

# content stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so a
# stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(TOOLS)'; echo '$(SYNTH_DONT_USE)'; $(if $(2),echo '$(2)';) cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/yosys.hash: $(LAYOUT_RTL_DIR)/.done FORCE
	$(call stamp,$(YOSYS_INPUTS))

# rewritten on every run, and only where the content differs
$(LAYOUT_RTL_DIR)/.done: FORCE
	@rm -rf $(LAYOUT_RTL_DIR).tmp
	@mkdir -p $(LAYOUT_RTL_DIR).tmp/rtl $(LAYOUT_RTL_DIR)/rtl
	@cp $(BUSY_REPAIR_FILES) $(LAYOUT_RTL_DIR).tmp/rtl/
	@patch -p1 -R -s -d $(LAYOUT_RTL_DIR).tmp < flow/busy_repair.patch \
	    || { echo "layout RTL: flow/busy_repair.patch does not apply in reverse to $(BUSY_REPAIR_FILES)"; exit 1; }
	@for file in $(BUSY_REPAIR_FILES); do \
	    cmp -s $(LAYOUT_RTL_DIR).tmp/$$file $(LAYOUT_RTL_DIR)/$$file || cp $(LAYOUT_RTL_DIR).tmp/$$file $(LAYOUT_RTL_DIR)/$$file; \
	done
	@rm -rf $(LAYOUT_RTL_DIR).tmp
	@touch $@

$(STAMPS)/synth.hash: $(STAMPS)/yosys.hash FORCE
	$(call stamp,$(STAMPS)/yosys.hash $(SDC))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,$(STAMPS)/synth.hash $(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$(STAMPS)/floorplan.hash $(PLACE_INPUTS))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,$(STAMPS)/place.hash $(CTS_INPUTS))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,$(STAMPS)/cts.hash $(ROUTE_INPUTS))

$(STAMPS)/droute.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$(STAMPS)/route.hash $(DROUTE_INPUTS))

$(STAMPS)/eco.hash: $(STAMPS)/droute.hash FORCE
	$(call stamp,$(STAMPS)/droute.hash $(ECO_INPUTS),ECO_REROUTE=$(ECO_REROUTE) ECO_ROUTE_INCREMENTAL=$(ECO_ROUTE_INCREMENTAL))

$(STAMPS)/hold.hash: $(STAMPS)/eco.hash FORCE
	$(call stamp,$(STAMPS)/eco.hash $(HOLD_INPUTS),HOLD_ECO_TARGET=$(HOLD_ECO_TARGET))

$(STAMPS)/final.hash: $(STAMPS)/hold.hash FORCE
	$(call stamp,$(STAMPS)/hold.hash $(FINAL_INPUTS))

# stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys.hash
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_FILES='$(addprefix $(CURDIR)/,$(LAYOUT_RTL))' \
	    do-yosys-canonicalize do-yosys

# The RTL as delivered, with the busy repair, is synthesised on its own as
# the reference of sign-off's equivalence check (files.synth).
REPAIRED_BUILD = build/repaired
REPAIRED_NETLIST = $(REPAIRED_BUILD)/results/asap7/vdsp/base/1_2_yosys.v
$(STAMPS)/repaired.hash: FORCE
	$(call stamp,design.json $(RTL) flow/config.mk)

repaired-synth: $(REPAIRED_NETLIST)
$(REPAIRED_NETLIST): $(STAMPS)/repaired.hash
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(REPAIRED_BUILD) \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# the constraints enter at the netlist's first read, so they alone redo only that step
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash | $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts

# global route alone, to judge overflow and slack before detailed routing
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.hash | $(RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt
	$(MAKE) --no-print-directory grt-hold THREADS=$(THREADS)

# The hold endpoints that the stage's repair leaves are buffered in a session
# of their own, which rewrites the stage's database and parasitics. Status 3
# means that the buffers' nets could not be routed without congestion, and
# the stage's database is kept. Should it fail otherwise, the stage's
# database goes too, so that the stage is run again.
GRT_LOG = $(BUILD)/logs/asap7/vdsp/base/5_1_grt_hold.log
.PHONY: grt-hold
grt-hold:
	@echo "grt-hold: hold leftovers of $(RESULTS)/5_1_grt.odb, log in $(GRT_LOG)"
	@status=0; GRT_HOLD_INPUT=$(RESULTS)/5_1_grt.odb GRT_HOLD_OUTPUT=$(RESULTS)/5_1_grt_hold.odb \
	    GRT_HOLD_SDC=$(RESULTS)/5_1_grt.sdc GRT_HOLD_SPEF=$(RESULTS)/5_1_grt.spef FLOW_HOME=$(FLOW_HOME) \
	    GRT_HOLD_SLOW_LIBS='$(call corner_libs,SLOW)' GRT_HOLD_FAST_LIBS='$(call corner_libs,FAST)' \
	    GRT_HOLD_DONT_USE='$(DONT_USE)' $(OPENROAD) flow/grt_hold.tcl > $(GRT_LOG) 2>&1 || status=$$?; \
	grep '^grt-hold' $(GRT_LOG); \
	case $$status in \
	    0) mv $(RESULTS)/5_1_grt_hold.odb $(RESULTS)/5_1_grt.odb ;; \
	    3) rm -f $(RESULTS)/5_1_grt_hold.odb ;; \
	    *) tail -n 20 $(GRT_LOG); rm -f $(RESULTS)/5_1_grt.odb; exit 1 ;; \
	esac

# The detailed route is the flow's own, in one session. ROUTE_IN_PARTS=1
# runs it instead in four parts, each a session that writes a database
# (flow/route_part.tcl): the flow's route stopped after its first pass, its
# second and its third pass, and the rule-check steps to the end. At full
# size the parts have not yet routed to the end (runs/route-8.rst).
ROUTE_IN_PARTS ?= 0
ROUTE_PART = $(RESULTS)/5_2_route_part
routed: $(RESULTS)/5_3_fillcell.odb
ifeq ($(ROUTE_IN_PARTS),1)
# The first part is the flow's own route, so it depends on the global
# route's inputs alone, and the other parts on flow/route_part.tcl too.
$(ROUTE_PART)1.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' DETAILED_ROUTE_END_ITERATION=0 do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@
$(ROUTE_PART)2.odb: $(STAMPS)/droute.hash $(ROUTE_PART)1.odb
	$(call route_part,$(ROUTE_PART)1.odb,$@,all,-2)
$(ROUTE_PART)3.odb: $(ROUTE_PART)2.odb
	$(call route_part,$<,$@,all,-5)
$(RESULTS)/5_2_route.odb: $(ROUTE_PART)3.odb
	$(call route_part,$<,$@,drc,0)
else
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route
endif
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_3_fillcell
# A part that stops on DRT-1231 (a pin without an access point) runs again
# with the nets at those pins ripped up, up to four attempts in all. The
# list of those pins stays until the part ends well, so that a make started
# again after a stopped session begins with it.
define route_part
	@echo "route_part: $(1) to $(2), logs in $(basename $(2))_*.log"
	@for attempt in 1 2 3 4; do \
	    log=$(basename $(2))_$$attempt.log; \
	    if ROUTE_PART_INPUT=$(1) ROUTE_PART_OUTPUT=$(2) ROUTE_PART_DRC=$(basename $(2))_drc.rpt \
	        ROUTE_PART_MODE=$(3) ROUTE_PART_OFFSET=$(4) ROUTE_PART_RIP=$(basename $(2))_rip.txt \
	        $(OPENROAD) flow/route_part.tcl > $$log 2>&1; then \
	        grep '^route_part' $$log; rm -f $(basename $(2))_rip.txt; exit 0; \
	    fi; \
	    pins=$$(sed -n 's/.*DRT-1231. Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	    if [ -z "$$pins" ]; then tail -n 20 $$log; exit 1; fi; \
	    echo "route_part: attempt $$attempt stopped on DRT-1231 at $$(echo "$$pins" | wc -l) pins"; \
	    echo "$$pins" >> $(basename $(2))_rip.txt; \
	done; \
	echo "route_part: DRT-1231 in each of 4 attempts"; exit 1
endef

# The repair round on the routed database (5_4_eco.odb) and the hold
# repair after it give the database that the finish stage reads, in place
# of the flow's copy of the filled one.
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.hash | $(RESULTS)/5_3_fillcell.odb
	$(MAKE) --no-print-directory eco ECO_INPUT=$(RESULTS)/5_3_fillcell.odb ECO_SDC=$(RESULTS)/5_1_grt.sdc \
	    ECO_OUTPUT=$@ ECO_THREADS=$(THREADS) ECO_REROUTE=$(ECO_REROUTE) ECO_ROUTE_INCREMENTAL=$(ECO_ROUTE_INCREMENTAL)

# The hold repair (flow/hold_eco.tcl) runs up to three times, each on the
# previous output, and stops when no endpoint at FF is under the target.
# Endpoints that it leaves are left to sign-off, which reports them.
HOLD_ECO_TARGET ?= 2
HOLD_ECO_ROUNDS = 1 2 3
$(RESULTS)/5_route.odb: $(STAMPS)/hold.hash | $(RESULTS)/5_4_eco.odb
	@input=$(RESULTS)/5_4_eco; \
	for round in $(HOLD_ECO_ROUNDS); do \
	    output=$(RESULTS)/5_5_hold_$$round; \
	    echo "hold_eco: round $$round on $$input.odb, log in $$output.log"; \
	    HOLD_ECO_INPUT=$$input.odb HOLD_ECO_SPEF=$$input.spef HOLD_ECO_SDC=$$input.sdc \
	    HOLD_ECO_OUTPUT=$$output.odb HOLD_ECO_TARGET=$(HOLD_ECO_TARGET) HOLD_ECO_ROUND=$$round HOLD_ECO_LANES=1 \
	    FLOW_HOME=$(FLOW_HOME) ECO_SLOW_LIBS='$(call corner_libs,SLOW)' ECO_FAST_LIBS='$(call corner_libs,FAST)' \
	    ECO_DONT_USE='$(DONT_USE)' ECO_FILL_CELLS='$(eco_fill_cells)' ECO_THREADS=$(THREADS) \
	    $(OPENROAD) flow/hold_eco.tcl > $$output.log 2>&1 || { tail -n 20 $$output.log; exit 1; }; \
	    grep '^hold_eco' $$output.log; \
	    input=$$output; \
	    if grep -q '^hold_eco: no ' $$output.log; then break; fi; \
	done; \
	cp $$input.spef $(RESULTS)/5_route.spef && cp $$input.sdc $(RESULTS)/5_route.sdc \
	    && cp $$input.odb $@.tmp && mv $@.tmp $@

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash | $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds

# hand-off views
VIEWS_DIR = build/views
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_SPEF = $(RESULTS)/6_final.spef
VIEWS_GDS = $(RESULTS)/6_final.gds
VIEWS_STAMP = $(STAMPS)/views.hash
VIEWS_SDC = constraints/func.sdc
VIEW_INPUTS = flow/view_abstract.tcl flow/view_constraints.tcl flow/view_timing.tcl \
    scripts/timing_view.py $(VIEWS_SDC) constraints/clock.tcl constraints/ports.tcl
VIEWS = $(addprefix $(VIEWS_DIR)/vdsp,.lef .v .sdc _SS.lib _FF.lib .spef .gds)
VIEW_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC)

# the corner lists of flow/config.mk as the flow resolves them
corner_libs = $(shell MAKEFLAGS= $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: *//p')
view_libs_SS = $(call corner_libs,SLOW)
view_libs_FF = $(call corner_libs,FAST)

.PHONY: views views-cases signoff signoff-full

views: $(VIEWS)
	@for view in $(VIEWS); do \
	    if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
	done; \
	echo "views: $(words $(VIEWS)) views in $(VIEWS_DIR)"

# the finish stage writes the database ahead of the GDS
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

# The views follow the content of the routed database and of their own
# scripts, not the dates.
$(VIEWS_STAMP): $(VIEWS_ODB) FORCE
	@mkdir -p $(dir $@)
	$(call stamp,$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEW_INPUTS))

$(VIEWS_DIR)/vdsp.lef $(VIEWS_DIR)/vdsp.v &: $(VIEWS_STAMP) | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: abstract and netlist, log in $(VIEWS_DIR)/logs/abstract.log"
	@$(VIEW_ENV) VIEWS_LEF=$(VIEWS_DIR)/vdsp.lef.tmp VIEWS_NETLIST=$(VIEWS_DIR)/vdsp.v.tmp \
	    $(OPENROAD) flow/view_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	mv $(VIEWS_DIR)/vdsp.lef.tmp $(VIEWS_DIR)/vdsp.lef
	mv $(VIEWS_DIR)/vdsp.v.tmp $(VIEWS_DIR)/vdsp.v

# The committed constraints are Tcl that sources the project's files and
# measures the port delays on the layout, so the chip gets them as written out
# by the timer, with the driving cell that sign-off assumes.
$(VIEWS_DIR)/vdsp.sdc: $(VIEWS_STAMP) | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: constraints, log in $(VIEWS_DIR)/logs/constraints.log"
	@$(VIEW_ENV) VIEWS_SLOW_LIBS='$(view_libs_SS)' VIEWS_FAST_LIBS='$(view_libs_FF)' \
	    VIEWS_CONSTRAINTS=$@.tmp $(OPENROAD) flow/view_constraints.tcl \
	    > $(VIEWS_DIR)/logs/constraints.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/constraints.log; exit 1; }
	mv $@.tmp $@

# Each corner is written in a session of its own, because with both corners
# loaded write_timing_model gives the fast view the slow clock-to-output,
# which hides hold at the top. The driving cell would be counted into every
# arc, so it is left out. The model's clock-to-output tables and supply pins
# are replaced by the arcs measured in the same session.
$(VIEWS_DIR)/vdsp_%.lib: $(VIEWS_STAMP) | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $* timing view, log in $(VIEWS_DIR)/logs/timing_$*.log"
	@$(VIEW_ENV) SDC_NO_DRIVER=1 VIEWS_LIBS='$(view_libs_$*)' VIEWS_CORNER=$* \
	    VIEWS_MODEL=$(VIEWS_DIR)/logs/model_$*.lib VIEWS_ARCS=$(VIEWS_DIR)/logs/arcs_$*.txt \
	    $(OPENROAD) flow/view_timing.tcl > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/timing_$*.log; exit 1; }
	@$(PYTHON) scripts/timing_view.py $(VIEWS_DIR)/logs/model_$*.lib $(VIEWS_DIR)/logs/arcs_$*.txt $@.tmp \
	    >> $(VIEWS_DIR)/logs/timing_$*.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/logs/timing_$*.log; exit 1; }
	mv $@.tmp $@

# ASAP7 has one set of extraction rules, so one SPEF serves both corners
$(VIEWS_DIR)/vdsp.spef: $(VIEWS_STAMP) | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SPEF) $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/vdsp.gds: $(VIEWS_STAMP) | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@.tmp
	mv $@.tmp $@

# An empty database must stop the views, and so must measured arcs that
# miss an output of the model.
VIEWS_CASES_DIR = build/views-cases
views-cases:
	@mkdir -p $(VIEWS_CASES_DIR)
	@if $(MAKE) --no-print-directory views VIEWS_ODB=tests/cases/views/empty.odb \
	    VIEWS_DIR=$(VIEWS_CASES_DIR) VIEWS_STAMP=$(VIEWS_CASES_DIR)/views.hash \
	    > $(VIEWS_CASES_DIR)/make.log 2>&1; then \
	    echo "tests/cases/views/empty.odb: the views were written from an empty database"; exit 1; \
	else \
	    echo "tests/cases/views/empty.odb: failed as expected"; grep -m 1 ERROR $(VIEWS_CASES_DIR)/make.log; \
	fi
	@$(PYTHON) scripts/timing_view.py tests/cases/views/model_one_output.lib tests/cases/views/arcs_one_output.txt \
	    $(VIEWS_CASES_DIR)/one_output.lib > $(VIEWS_CASES_DIR)/one_output.log 2>&1 \
	    || { echo "tests/cases/views/arcs_one_output.txt: no timing view, see $(VIEWS_CASES_DIR)/one_output.log"; exit 1; }
	@if $(PYTHON) scripts/timing_view.py tests/cases/views/model_one_output.lib tests/cases/views/arcs_fall_missing.txt \
	    $(VIEWS_CASES_DIR)/fall_missing.lib > $(VIEWS_CASES_DIR)/fall_missing.log 2>&1; then \
	    echo "tests/cases/views/arcs_fall_missing.txt: a timing view was written without the fall arcs"; exit 1; \
	elif ! grep -q 'irq cell_fall: not measured' $(VIEWS_CASES_DIR)/fall_missing.log; then \
	    echo "tests/cases/views/arcs_fall_missing.txt: failed without the expected message, see $(VIEWS_CASES_DIR)/fall_missing.log"; exit 1; \
	else \
	    echo "tests/cases/views/arcs_fall_missing.txt: failed as expected"; cat $(VIEWS_CASES_DIR)/fall_missing.log; \
	fi

# picture of the routed block for the run records: M3, M4 and M7 of the GDS
picture: $(RESULTS)/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd design=$< -rd lefs= \
	    -rd layers='30/0 40/0 70/0' -rd picture=build/final.png -rd width=1320 -rd height=360

# checks of the placed design
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# each case must make the check fail
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan/*.tcl)
check-floorplan-cases: $(RESULTS)/3_place.odb
	@for case in $(FLOORPLAN_CASES); do \
	    if CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk CHECK_CASE=$$case \
	        $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD)/$$(basename $$case .tcl).log 2>&1; then \
	        echo "$$case: the floorplan check passed a bad input"; exit 1; \
	    else \
	        echo "$$case: failed as expected"; grep '^FAIL' $(BUILD)/$$(basename $$case .tcl).log; \
	    fi; \
	done

# scan shift simulation through every chain
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CASES = $(wildcard tests/cases/scan/*.sed)
.PHONY: scan-shift scan-shift-cases

scan-shift:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out build/scan-shift

# Each case edits a copy of the netlist and must make the check fail with the
# message named on its "# expect:" line.
scan-shift-cases:
	@test -n "$(SCAN_CASES)" || { echo "no cases in tests/cases/scan"; exit 1; }
	@mkdir -p build/scan-shift/cases
	@for case in $(SCAN_CASES); do \
	    name=build/scan-shift/cases/$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: no expect line"; exit 1; }; \
	    sed -f $$case $(SCAN_NETLIST) > $$name.v || exit 1; \
	    if cmp -s $(SCAN_NETLIST) $$name.v; then echo "$$case: the edit changed nothing"; exit 1; fi; \
	    if FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $$name.v --out $$name > $$name.log 2>&1; then \
	        echo "$$case: the scan shift check passed a bad netlist"; exit 1; \
	    elif ! grep -q -e "$$expected" $$name.log; then \
	        echo "$$case: failed without the expected message, see $$name.log"; exit 1; \
	    else \
	        echo "$$case: failed as expected"; grep -m 3 -e "$$expected" $$name.log; tail -n 1 $$name.log; \
	    fi; \
	done

timing-place: $(RESULTS)/3_place.odb
	@mkdir -p $(TIMING)
	TIMING_DATABASE=$(RESULTS)/3_place.odb TIMING_SDC=constraints/func.sdc \
	    $(OPENROAD) scripts/report_timing.tcl \
	    | tee $(TIMING)/place_func_slow.txt

congestion-place: $(RESULTS)/3_place.odb
	@mkdir -p $(TIMING)
	ROUTE_DATABASE=$(RESULTS)/3_place.odb ROUTE_REPORT=$(TIMING)/place_congestion.rpt \
	    $(OPENROAD) scripts/global_route_place.tcl | tee $(TIMING)/place_global_route.txt

# targets that the sign-off command doesn't measure
# An empty TARGETS_SPEF estimates the parasitics from placement, for a
# database that has not been routed.
TARGETS_ODB ?= $(RESULTS)/6_final.odb
TARGETS_SPEF ?= $(basename $(TARGETS_ODB)).spef
TARGETS_THREADS ?= 4
TARGETS_RUN = TARGETS_ODB=$(TARGETS_ODB) TARGETS_SPEF=$(TARGETS_SPEF) FLOW_HOME=$(FLOW_HOME) \
    openroad -no_init -exit -threads $(TARGETS_THREADS) scripts/check_targets.tcl

.PHONY: targets targets-cases
targets:
	@mkdir -p build/targets
	$(TARGETS_RUN) 2>&1 | tee build/targets/targets.log
	@test "$$(tail -n 1 build/targets/targets.log)" = "TARGETS PASS"

# each case must fail the check that it is named after
TARGETS_CASES = $(wildcard tests/cases/targets/*.tcl)
targets-cases:
	@mkdir -p build/targets/cases
	@for case in $(TARGETS_CASES); do \
	    check=$$(basename $$case .tcl); log=build/targets/cases/$$check.log; \
	    if TARGETS_CASE=$$case $(TARGETS_RUN) > $$log 2>&1; then \
	        echo "$$case: the targets passed a bad input"; exit 1; \
	    elif grep -q "^FAIL $$check " $$log; then \
	        echo "$$case: failed as expected"; grep "^FAIL $$check " $$log; \
	    else \
	        echo "$$case: $$check did not fail"; exit 1; \
	    fi; \
	done

# A sign-off run passes here unless it gives no verdict or one of FAIL or ERROR.
define verdict
	@last=$$(tail -n 1 $(1)); case "$$last" in \
	    "SIGNOFF FAIL"* | "SIGNOFF ERROR"*) echo "$(1): $$last"; exit 1 ;; \
	    "SIGNOFF "*) ;; \
	    *) echo "$(1): no verdict"; exit 1 ;; \
	esac
endef

early: $(RESULTS)/3_place.odb
	@mkdir -p build/signoff-early
	signoff run signoff/vdsp.toml -j $(THREADS) --out build/signoff-early/place \
	    --early $(RESULTS)/3_place.odb 2>&1 | tee build/signoff-early/place.log
	$(call verdict,build/signoff-early/place.log)

# The constraint checks need only the synthesized netlist, so they run beside
# the placement.
ci-flow:
	@$(MAKE) --no-print-directory synth
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory constraint-checks THREADS=1 > $(CI_LOGS)/constraint-checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-cases early ci-scan; status=$$?; \
	wait $$checks || status=1; \
	echo "== constraint-checks"; cat $(CI_LOGS)/constraint-checks.log; \
	exit $$status

# the chains are stitched at placement, so CI shifts them there
PLACED_NETLIST = $(BUILD)/3_place.v
$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	echo 'read_db $(RESULTS)/3_place.odb; write_verilog $@' | $(OPENROAD) > $(BUILD)/3_place_netlist.log

ci-scan: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift scan-shift-cases SCAN_NETLIST=$(PLACED_NETLIST)

# checks kept in make/
include $(wildcard make/*.mk)

# continuous integration
ci-function:
	@mkdir -p build/signoff-ci
	signoff run signoff/vdsp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff-ci/function 2>&1 | tee build/signoff-ci/function.log
	$(call verdict,build/signoff-ci/function.log)

ci-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh

# register-file sizes 12 and 24, and random power-up states
ci-bench:
	$(MAKE) --no-print-directory bench-vreg bench-random-start BENCH_THREADS=$(THREADS)

# The function checks and the flow to placement run side by side, each
# with its own share of the cores, and their logs are printed in turn. The
# others end while the flow is still in synthesis and the floorplan, which
# run on one core, so the flow's placement can be given the whole machine.
CI_STEPS = ci-function ci-xcheck ci-bench ci-flow
CI_THREADS_ci-function = 6
CI_THREADS_ci-xcheck = 1
CI_THREADS_ci-bench = 2
CI_THREADS_ci-flow = $(THREADS)
CI_LOGS = build/ci
ci:
	@mkdir -p $(CI_LOGS)
	@$(foreach step,$(CI_STEPS),{ $(MAKE) --no-print-directory $(step) THREADS=$(CI_THREADS_$(step)) \
	    > $(CI_LOGS)/$(step).log 2>&1; echo $$? > $(CI_LOGS)/$(step).status; } & ) \
	wait; \
	passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; cat $(CI_LOGS)/$$step.log; \
	    if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed="$$failed $$step"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed:$$failed"; exit 1; \
	fi; \
	echo "ci: $$passed passed, 0 failed"

# full sign-off
# The full run passes here on SIGNOFF PASS, and on SIGNOFF OPEN while every
# miss stands in signoff/pending. A full run that leaves checks out fails.
define full_verdict
	@last=$$(tail -n 1 $(1)); case "$$last" in \
	    "SIGNOFF PASS"* | "SIGNOFF OPEN"*) echo "$(1): $$last" ;; \
	    "SIGNOFF "*) echo "$(1): $$last"; exit 1 ;; \
	    *) echo "$(1): no verdict"; exit 1 ;; \
	esac
endef

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff-full: $(REPAIRED_NETLIST)
	@mkdir -p build/signoff
	signoff run signoff/vdsp.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full 2>&1 | tee build/signoff/full.log
	$(call full_verdict,build/signoff/full.log)

# Nothing can be judged without the layout, so a failed build stops here.
# The views and the checks of the database run side by side, each line of
# steps in order, with a log per step in build/signoff. Every step runs even
# when an earlier one fails, and the target fails at the end.
SIGNOFF_BUILD = final
SIGNOFF_VIEW_STEPS = views check-views check-views-cases
SIGNOFF_CHECK_STEPS = signoff-full constraint-checks-final scan-shift targets ci-xcheck xcheck-netlist
signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_BUILD) THREADS=$(THREADS) \
	    || { echo "signoff: $(SIGNOFF_BUILD) failed, so no step ran"; exit 1; }
	@mkdir -p build/signoff
	@steps() { \
	    list=$$1; shift; : > build/signoff/$$list.failed; \
	    for step in "$$@"; do \
	        if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > build/signoff/$$step.log 2>&1; then \
	            echo "signoff: $$step passed"; \
	        else \
	            echo "signoff: $$step failed, see build/signoff/$$step.log"; echo $$step >> build/signoff/$$list.failed; \
	        fi; \
	    done; \
	}; \
	steps views $(SIGNOFF_VIEW_STEPS) & steps checks $(SIGNOFF_CHECK_STEPS) & wait; \
	total=$(words $(SIGNOFF_VIEW_STEPS) $(SIGNOFF_CHECK_STEPS)); \
	failed=$$(cat build/signoff/views.failed build/signoff/checks.failed); \
	if [ -n "$$failed" ]; then \
	    echo "signoff: $$((total - $$(echo $$failed | wc -w))) passed, $$(echo $$failed | wc -w) failed:" $$failed; exit 1; \
	fi; \
	echo "signoff: $$total passed, 0 failed"

# trial route of the turned program store, and of the upright one as a control
# The turned trial stops in pin access (DRT-0073), so its failure is not fatal here.
dr1:
	-DR1_STORE=turned $(OPENROAD) flow/dr1_trial.tcl
	DR1_STORE=upright $(OPENROAD) flow/dr1_trial.tcl

# repair round on a routed database
ECO_INPUT ?= $(RESULTS)/5_3_fillcell.odb
ECO_SDC ?= $(RESULTS)/5_1_grt.sdc
ECO_OUTPUT ?= $(RESULTS)/5_4_eco.odb
ECO_SCRIPT ?= flow/eco.tcl
ECO_THREADS ?= 4
# 0 ends the round after the threshold swaps, with no second detailed route
ECO_REROUTE ?= 1
# 1 routes the ripped nets and then the nets at the markers left, step by
# step; 0 runs the router's own schedule over every net (flow/eco_route.tcl)
ECO_ROUTE_INCREMENTAL ?= 1
flow_var = $(shell MAKEFLAGS= $(ORFS) print-$(1) | sed -n 's/^$(1): *//p')
eco_fill_cells = $(call flow_var,FILL_CELLS)
# the typical corner, for the clock slew that sign-off judges there
eco_typical_libs = $(call flow_var,TC_NLDM_LIB_FILES) $(call flow_var,ADDITIONAL_LIBS)

.PHONY: eco
eco:
	@test -s $(ECO_INPUT) -a -s $(ECO_SDC) || { echo "eco: $(ECO_INPUT) or $(ECO_SDC) is missing"; exit 1; }
	@echo "eco: $(ECO_INPUT) to $(ECO_OUTPUT), log in $(basename $(ECO_OUTPUT)).log"
	@ECO_INPUT=$(ECO_INPUT) ECO_SDC=$(ECO_SDC) ECO_OUTPUT=$(ECO_OUTPUT) FLOW_HOME=$(FLOW_HOME) \
	    ECO_SLOW_LIBS='$(call corner_libs,SLOW)' ECO_FAST_LIBS='$(call corner_libs,FAST)' \
	    ECO_DONT_USE='$(DONT_USE)' ECO_FILL_CELLS='$(eco_fill_cells)' \
	    ECO_TYPICAL_LIBS='$(eco_typical_libs)' ECO_THREADS=$(ECO_THREADS) ECO_REROUTE=$(ECO_REROUTE) ECO_ROUTE_INCREMENTAL=$(ECO_ROUTE_INCREMENTAL) \
	    openroad -no_init -exit -threads $(ECO_THREADS) $(ECO_SCRIPT) > $(basename $(ECO_OUTPUT)).log 2>&1 \
	    || { tail -n 20 $(basename $(ECO_OUTPUT)).log; exit 1; }
	@grep '^eco ' $(basename $(ECO_OUTPUT)).log
