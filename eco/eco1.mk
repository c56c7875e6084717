# release 1.1, the fill-stall interrupt cause as an ECO on release 1.0
# The release files stay as they are. The patches in eco/ are applied, in
# this order, to a copy in build/eco1/src, whose case files the patched
# model writes anew.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_STAMPS = $(ECO1)/stamps
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO1_TREE = rtl tb model models scripts/sim scripts/xcheck.sh design.json
ECO1_TREE_FILES = $(shell find $(ECO1_TREE) -type f -not -name '*.pyc' | sort)

.PHONY: eco1-src eco1-synth eco1-xcheck ci-eco1

$(ECO1_STAMPS)/src.hash: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$(ECO1_PATCHES) $(ECO1_TREE_FILES))

eco1-src: $(ECO1)/design.json

# design.json of the copy names its files from the project root, where the
# sign-off command runs, and the copy keeps its own for scripts run inside it
$(ECO1)/design.json: $(ECO1_STAMPS)/src.hash
	@rm -rf $(ECO1_SRC).tmp
	@mkdir -p $(ECO1_SRC).tmp/tests/cases $(ECO1_SRC).tmp/scripts
	cp -r rtl tb model models design.json $(ECO1_SRC).tmp/
	cp -r scripts/sim scripts/xcheck.sh $(ECO1_SRC).tmp/scripts/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1-src: $$patch"; \
	    patch -p1 -s -d $(ECO1_SRC).tmp < $$patch || exit 1; \
	done
	@rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).tmp $(ECO1_SRC)
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py > ../cases.log 2>&1 || { tail -n 20 ../cases.log; exit 1; }
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [sys.argv[2] + "/" + name for name in design["bench"]["data"]]; \
	    design["model"] = sys.argv[2] + "/" + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO1_SRC)/design.json $(ECO1_SRC) $@.tmp
	mv $@.tmp $@

# synthesis of the patched copy, the reference of the ECO's equivalence
ECO1_FLOW = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results/asap7/vdsp/base
ECO1_RTL = $(addprefix $(CURDIR)/$(ECO1_SRC)/,$(shell $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(ECO1_FLOW) NUM_CORES=$(THREADS) VERILOG_FILES='$(ECO1_RTL)'

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1)/design.json
	$(ECO1_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# four-state check of the patched RTL, run inside the copy
eco1-xcheck: $(ECO1)/design.json
	cd $(ECO1_SRC) && FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh --out ../xcheck

# function checks of the patched copy, in CI, and the cases of the ECO's
# wire text
ci-eco1: $(ECO1)/design.json eco1-wires-cases
	@mkdir -p build/signoff-ci
	signoff run signoff/vdsp_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff-ci/eco1 2>&1 | tee build/signoff-ci/eco1.log
	$(call verdict,build/signoff-ci/eco1.log)

.PHONY: eco1-wires-cases
eco1-wires-cases:
	@mkdir -p $(ECO1)
	ECO1_LEFS='$(ECO1_LEF_FILES)' openroad -no_init -exit eco/eco1_wires_cases.tcl > $(ECO1)/wires_cases.log 2>&1 \
	    || { cat $(ECO1)/wires_cases.log; exit 1; }
	@grep '^eco1 wires cases' $(ECO1)/wires_cases.log

# The ECO's route sessions on any routed database: ECO1_TRIAL_NETS of its
# routed nets are ripped up and routed again with every other wire held.
ECO1_TRIAL_ODB ?= $(RESULTS)/6_final.odb
ECO1_TRIAL_NETS ?= 80
ECO1_TRIAL_ITERATIONS ?= 5 5 12
ECO1_TRIAL = $(ECO1)/route-trial
.PHONY: eco1-route-trial
eco1-route-trial:
	@mkdir -p $(ECO1_TRIAL)
	@echo "eco1-route-trial: $(ECO1_TRIAL_ODB), log in $(ECO1_TRIAL)/trial.log"
	@ECO1_TRIAL_INPUT=$(ECO1_TRIAL_ODB) ECO1_TRIAL_STEM=$(CURDIR)/$(ECO1_TRIAL)/trial \
	    ECO1_TRIAL_NETS=$(ECO1_TRIAL_NETS) ECO1_TRIAL_ITERATIONS='$(ECO1_TRIAL_ITERATIONS)' \
	    ECO1_TRIAL_THREADS=$(THREADS) ECO1_LEFS='$(ECO1_LEF_FILES)' \
	    ECO1_ROUTE_LAYERS=$(ECO1_ROUTE_LAYERS) \
	    openroad -no_init -exit -threads $(THREADS) eco/eco1_route_trial.tcl > $(ECO1_TRIAL)/trial.log 2>&1 \
	    || { tail -n 20 $(ECO1_TRIAL)/trial.log; exit 1; }
	@grep '^eco1' $(ECO1_TRIAL)/trial.log

# the ECO on release 1.0's final database
ECO1_ODB = $(ECO1_RESULTS)/6_final.odb
ECO1_NETLIST = $(ECO1_RESULTS)/6_final.v
ECO1_INPUTS = eco/eco1.tcl eco/eco1_route.tcl eco/eco1_wires.tcl eco/eco1_timing.tcl eco/eco1_finish.tcl \
    flow/extract.tcl flow/global_route_setup.tcl flow/estimate_layers.tcl flow/final_layers.tcl \
    $(wildcard constraints/*)
ECO1_LOG = $(ECO1_RESULTS)/6_final.log
ECO1_LEF_FILES = $(foreach var,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call flow_var,$(var)))
ECO1_ROUTE_LAYERS = $(call flow_var,MIN_ROUTING_LAYER)-$(call flow_var,MAX_ROUTING_LAYER)

.PHONY: eco1 eco1-views eco1-check-views eco1-check-views-cases eco1-signoff-full eco1-scan-shift \
    eco1-targets eco1-xcheck-netlist

eco1: $(ECO1_ODB)

$(ECO1_STAMPS)/eco.hash: $(STAMPS)/final.hash $(ECO1_RESULTS)/1_2_yosys.v FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$(STAMPS)/final.hash $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_INPUTS))

$(ECO1_ODB): $(ECO1_STAMPS)/eco.hash | $(RESULTS)/6_final.odb $(ECO1_RESULTS)/1_2_yosys.v
	@echo "eco1: $(RESULTS)/6_final.odb to $@, log in $(ECO1_LOG)"
	@ECO1_INPUT=$(RESULTS)/6_final.odb ECO1_SDC=$(RESULTS)/6_final.sdc ECO1_SYNTH=$(ECO1_RESULTS)/1_2_yosys.v \
	    ECO1_OUTPUT=$@ FLOW_HOME=$(FLOW_HOME) ECO1_THREADS=$(THREADS) \
	    ECO1_SLOW_LIBS='$(call corner_libs,SLOW)' ECO1_FAST_LIBS='$(call corner_libs,FAST)' \
	    ECO1_DONT_USE='$(DONT_USE)' ECO1_FILL_CELLS='$(eco_fill_cells)' \
	    ECO1_LEFS='$(ECO1_LEF_FILES)' \
	    ECO1_ROUTE_LAYERS=$(ECO1_ROUTE_LAYERS) \
	    openroad -no_init -exit -threads $(THREADS) eco/eco1.tcl > $(ECO1_LOG) 2>&1 \
	    || { tail -n 20 $(ECO1_LOG); rm -f $@; exit 1; }
	@grep '^eco1 ' $(ECO1_LOG)

# hand-off views and the project's checks of the ECO's database
ECO1_VIEWS = VIEWS_DIR=$(ECO1)/views VIEWS_ODB=$(ECO1_ODB) VIEWS_SPEF=$(ECO1_RESULTS)/6_final.spef \
    VIEWS_GDS=$(ECO1_RESULTS)/6_final.gds VIEWS_STAMP=$(ECO1_STAMPS)/views.hash

eco1-views: $(ECO1_ODB)
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

eco1-check-views:
	$(MAKE) --no-print-directory check-views $(ECO1_VIEWS) VIEWS_CHECK_DIR=$(ECO1)/views-check

eco1-check-views-cases:
	$(MAKE) --no-print-directory check-views-cases $(ECO1_VIEWS) VIEWS_CHECK_DIR=$(ECO1)/views-check

eco1-signoff-full: $(ECO1)/design.json
	@mkdir -p build/signoff
	signoff run signoff/vdsp_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/eco1-full 2>&1 \
	    | tee build/signoff/eco1-full.log
	$(call full_verdict,build/signoff/eco1-full.log)

eco1-scan-shift:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(ECO1_NETLIST) --out $(ECO1)/scan-shift

eco1-targets: TARGETS_ODB = $(ECO1_ODB)
eco1-targets:
	@mkdir -p $(ECO1)/targets
	$(TARGETS_RUN) 2>&1 | tee $(ECO1)/targets/targets.log
	@test "$$(tail -n 1 $(ECO1)/targets/targets.log)" = "TARGETS PASS"

eco1-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist NETLIST=$(ECO1_NETLIST) XCHECK_BUILD=$(ECO1)/xcheck-netlist
