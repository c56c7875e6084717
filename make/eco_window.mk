# Trial of the repair round's detailed route (flow/eco_route.tcl) on the
# flow's gcd example: gcd to its global route by the stock flow, a detailed
# route, TRIAL_BUFFERS buffers added as the round adds them, the round's
# route in each mode of TRIAL_MODES (1 incremental, 0 the router's own
# schedule), and the router's rule check of each output against the routed
# database before the change (scripts/eco_window/). It fails on a marker
# that the change brought, on a route that left violations, and on a net
# that lost its wires.
TRIAL_DIR = build/eco-window
TRIAL_FLOW = $(TRIAL_DIR)/flow
TRIAL_RESULTS = $(TRIAL_FLOW)/results/asap7/gcd/base
TRIAL_BUFFERS ?= 6
TRIAL_MODES ?= 1 0
TRIAL_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TRIAL_LIBS = $(TRIAL_NLDM)/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz $(TRIAL_NLDM)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
    $(TRIAL_NLDM)/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz $(TRIAL_NLDM)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
    $(TRIAL_NLDM)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz

.PHONY: eco-window-trial eco-window-cases
eco-window-trial: eco-window-cases
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(TRIAL_FLOW) NUM_CORES=1 grt \
	    > $(TRIAL_DIR)/flow.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/flow.log; exit 1; }
	TRIAL_GRT=$(TRIAL_RESULTS)/5_1_grt.odb TRIAL_DIR=$(TRIAL_DIR) \
	    openroad -no_init -exit -threads 1 scripts/eco_window/route.tcl > $(TRIAL_DIR)/route.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/route.log; exit 1; }
	@grep '^eco-window-trial' $(TRIAL_DIR)/route.log
	TRIAL_DIR=$(TRIAL_DIR) TRIAL_LIBS='$(TRIAL_LIBS)' TRIAL_SDC=$(TRIAL_RESULTS)/5_1_grt.sdc \
	    TRIAL_BUFFERS=$(TRIAL_BUFFERS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 1 scripts/eco_window/change.tcl > $(TRIAL_DIR)/change.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/change.log; exit 1; }
	@grep '^eco-window-trial' $(TRIAL_DIR)/change.log
	TRIAL_DB=$(TRIAL_DIR)/routed.odb TRIAL_REPORT=$(TRIAL_DIR)/routed_drc.rpt \
	    openroad -no_init -exit -threads 1 scripts/eco_window/drc.tcl > $(TRIAL_DIR)/routed_drc.log 2>&1
	@for mode in $(TRIAL_MODES); do \
	    ECO_ROUTE_INPUT=$(TRIAL_DIR)/repaired.odb ECO_ROUTE_OUTPUT=$(TRIAL_DIR)/route_$$mode.odb \
	    ECO_ROUTE_NETS=$(TRIAL_DIR)/routed_nets.txt ECO_ROUTE_DRC=$(TRIAL_DIR)/route_$$mode.drc \
	    ECO_ROUTE_INCREMENTAL=$$mode ECO_FILL_CELLS='$(eco_fill_cells)' \
	    openroad -no_init -exit -threads 1 flow/eco_route.tcl > $(TRIAL_DIR)/route_$$mode.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/route_$$mode.log; exit 1; }; \
	    grep '^eco_route' $(TRIAL_DIR)/route_$$mode.log; \
	    TRIAL_DB=$(TRIAL_DIR)/route_$$mode.odb TRIAL_REPORT=$(TRIAL_DIR)/route_$$mode.rpt \
	    openroad -no_init -exit -threads 1 scripts/eco_window/drc.tcl > $(TRIAL_DIR)/route_$${mode}_drc.log 2>&1 \
	    || exit 1; \
	    $(PYTHON) scripts/eco_window/compare.py $(TRIAL_DIR)/routed_drc.rpt $(TRIAL_DIR)/route_$$mode.rpt \
	    || exit 1; \
	done

# the comparison fails on a new marker and on a marker that does not parse
eco-window-cases:
	@for case in new_marker unparsed; do \
	    if $(PYTHON) scripts/eco_window/compare.py tests/cases/eco_window/before.rpt \
	        tests/cases/eco_window/$$case.rpt; then \
	        echo "tests/cases/eco_window/$$case.rpt: passed, but it must fail"; exit 1; \
	    fi; \
	    echo "tests/cases/eco_window/$$case.rpt: failed as expected"; \
	done

# Trial of the hold repair on the routed database (flow/hold_eco.tcl) on the
# trial's routed gcd (route_1.odb of eco-window-trial, which must have run):
# its extraction, then one run with a target of HOLD_TRIAL_TARGET ps at FF,
# above gcd's own hold slack so that buffers are added (gcd misses setup at
# SS, so the setup floor is taken off), and the router's
# rule check of the output against the routed database. It fails on a new
# marker, on a route that left violations, and when no buffer was added.
HOLD_TRIAL_TARGET ?= 40
HOLD_TRIAL_SLOW = $(subst _FF_,_SS_,$(TRIAL_LIBS))
.PHONY: hold-eco-trial
hold-eco-trial:
	@test -s $(TRIAL_DIR)/route_1.odb || { echo "hold-eco-trial: run make eco-window-trial first"; exit 1; }
	EXTRACT_ODB=$(TRIAL_DIR)/route_1.odb EXTRACT_SPEF=$(TRIAL_DIR)/route_1.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 1 flow/extract.tcl > $(TRIAL_DIR)/route_1_extract.log 2>&1
	cp $(TRIAL_RESULTS)/5_1_grt.sdc $(TRIAL_DIR)/route_1.sdc
	HOLD_ECO_INPUT=$(TRIAL_DIR)/route_1.odb HOLD_ECO_SPEF=$(TRIAL_DIR)/route_1.spef HOLD_ECO_SDC=$(TRIAL_DIR)/route_1.sdc \
	    HOLD_ECO_OUTPUT=$(TRIAL_DIR)/hold.odb HOLD_ECO_TARGET=$(HOLD_TRIAL_TARGET) HOLD_ECO_ROUND=1 HOLD_ECO_LANES=0 HOLD_ECO_SETUP_FLOOR=-1000 \
	    FLOW_HOME=$(FLOW_HOME) ECO_SLOW_LIBS='$(HOLD_TRIAL_SLOW)' ECO_FAST_LIBS='$(TRIAL_LIBS)' \
	    ECO_DONT_USE='$(DONT_USE)' ECO_FILL_CELLS='$(eco_fill_cells)' ECO_THREADS=1 \
	    openroad -no_init -exit -threads 1 flow/hold_eco.tcl > $(TRIAL_DIR)/hold.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/hold.log; exit 1; }
	@grep '^hold_eco' $(TRIAL_DIR)/hold.log
	@grep -q '^hold_eco: .* [1-9][0-9]* buffers' $(TRIAL_DIR)/hold.log || { echo "hold-eco-trial: no buffer added"; exit 1; }
	TRIAL_DB=$(TRIAL_DIR)/hold.odb TRIAL_REPORT=$(TRIAL_DIR)/hold.rpt \
	    openroad -no_init -exit -threads 1 scripts/eco_window/drc.tcl > $(TRIAL_DIR)/hold_drc.log 2>&1
	$(PYTHON) scripts/eco_window/compare.py $(TRIAL_DIR)/routed_drc.rpt $(TRIAL_DIR)/hold.rpt

# Trial of the detailed route in parts (flow/route_part.tcl) on the trial's
# gcd (its global route from eco-window-trial, which must have run): the
# flow's route stopped after its first pass, then the three parts, and the
# router's rule check of the result against gcd routed in one session. It
# fails when the first part routed more than one pass, on violations left,
# and on a new marker.
.PHONY: route-parts-trial
route-parts-trial:
	@test -s $(TRIAL_RESULTS)/5_1_grt.odb -a -s $(TRIAL_DIR)/routed_drc.rpt \
	    || { echo "route-parts-trial: run make eco-window-trial first"; exit 1; }
	MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(TRIAL_FLOW) NUM_CORES=1 \
	    DETAILED_ROUTE_END_ITERATION=0 do-5_2_route > $(TRIAL_DIR)/part1.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/part1.log; exit 1; }
	@iterations=$$(grep -c 'optimization iteration' $(TRIAL_FLOW)/logs/asap7/gcd/base/5_2_route.log); \
	    echo "route-parts-trial: the first part ran $$iterations passes"; \
	    test "$$iterations" = 1 || exit 1
	mv $(TRIAL_RESULTS)/5_2_route.odb $(TRIAL_DIR)/part1.odb
	$(call route_part,$(TRIAL_DIR)/part1.odb,$(TRIAL_DIR)/part2.odb,all,-2)
	$(call route_part,$(TRIAL_DIR)/part2.odb,$(TRIAL_DIR)/part3.odb,all,-5)
	$(call route_part,$(TRIAL_DIR)/part3.odb,$(TRIAL_DIR)/part4.odb,drc,0)
	TRIAL_DB=$(TRIAL_DIR)/part4.odb TRIAL_REPORT=$(TRIAL_DIR)/part4.rpt \
	    openroad -no_init -exit -threads 1 scripts/eco_window/drc.tcl > $(TRIAL_DIR)/part4_drc.log 2>&1
	$(PYTHON) scripts/eco_window/compare.py $(TRIAL_DIR)/routed_drc.rpt $(TRIAL_DIR)/part4.rpt
