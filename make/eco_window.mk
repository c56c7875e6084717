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
