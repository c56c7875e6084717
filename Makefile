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
YOSYS_INPUTS = design.json $(RTL) flow/config.mk
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/lane_regions.tcl \
    flow/lane_members.tcl flow/pdn.tcl flow/pins.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/supply_connect.tcl
CTS_INPUTS = flow/route.mk flow/clock_tree_setup.tcl flow/clock_tree_repair.tcl
ROUTE_INPUTS = flow/global_route_setup.tcl
FINAL_INPUTS = flow/final_layers.tcl flow/final_timing.tcl

.PHONY: all synth floorplan place cts grt route final ci ci-function ci-xcheck ci-flow \
    check-floorplan check-floorplan-cases early timing-place congestion-place picture dr1 FORCE
all: ci-flow

# content stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so a
# stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(TOOLS)'; echo '$(SYNTH_DONT_USE)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/yosys.hash: FORCE
	$(call stamp,$(YOSYS_INPUTS))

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

$(STAMPS)/final.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$(STAMPS)/route.hash $(FINAL_INPUTS))

# stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys.hash
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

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

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash | $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds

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

timing-place: $(RESULTS)/3_place.odb
	@mkdir -p $(TIMING)
	TIMING_DATABASE=$(RESULTS)/3_place.odb TIMING_SDC=constraints/func.sdc \
	    $(OPENROAD) scripts/report_timing.tcl \
	    | tee $(TIMING)/place_func_slow.txt

congestion-place: $(RESULTS)/3_place.odb
	@mkdir -p $(TIMING)
	ROUTE_DATABASE=$(RESULTS)/3_place.odb ROUTE_REPORT=$(TIMING)/place_congestion.rpt \
	    $(OPENROAD) scripts/global_route_place.tcl | tee $(TIMING)/place_global_route.txt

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

ci-flow: place check-floorplan check-floorplan-cases early

# continuous integration
ci-function:
	@mkdir -p build/signoff-ci
	signoff run signoff/vdsp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff-ci/function 2>&1 | tee build/signoff-ci/function.log
	$(call verdict,build/signoff-ci/function.log)

ci-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh

CI_STEPS = ci-function ci-xcheck ci-flow
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$passed passed, 1 failed"; exit 1; \
	    fi; \
	done; \
	echo "ci: $$passed passed, 0 failed"

# trial route of the turned program store, and of the upright one as a control
# The turned trial stops in pin access (DRT-0073), so its failure is not fatal here.
dr1:
	-DR1_STORE=turned $(OPENROAD) flow/dr1_trial.tcl
	DR1_STORE=upright $(OPENROAD) flow/dr1_trial.tcl
