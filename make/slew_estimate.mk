# estimated against extracted slew on a routed database (scripts/slew_estimate.tcl)
# SLEW_ESTIMATE_SCALES lists resistance:capacitance factors for the signal
# layers, one table each; 1:1 is the platform's estimate.
SLEW_ESTIMATE_ODB ?= $(RESULTS)/5_route.odb
SLEW_ESTIMATE_SPEF ?= $(RESULTS)/5_route.spef
SLEW_ESTIMATE_SDC ?= $(RESULTS)/5_1_grt.sdc
SLEW_ESTIMATE_SCALES ?= 1:1 1.2:1.5
SLEW_ESTIMATE_DIR ?= build/slew-estimate
SLEW_ESTIMATE_THREADS ?= 2
slew_estimate_table = $(SLEW_ESTIMATE_DIR)/r$(word 1,$(subst :, ,$(1)))_c$(word 2,$(subst :, ,$(1))).txt

.PHONY: slew-estimate
slew-estimate:
	@mkdir -p $(SLEW_ESTIMATE_DIR)
	@$(foreach scale,$(SLEW_ESTIMATE_SCALES),{ SLEW_ESTIMATE_ODB=$(SLEW_ESTIMATE_ODB) \
	    SLEW_ESTIMATE_SPEF=$(SLEW_ESTIMATE_SPEF) SLEW_ESTIMATE_SDC=$(SLEW_ESTIMATE_SDC) FLOW_HOME=$(FLOW_HOME) \
	    SLEW_ESTIMATE_LIBS='$(call corner_libs,SLOW)' SLEW_ESTIMATE_R=$(word 1,$(subst :, ,$(scale))) \
	    SLEW_ESTIMATE_C=$(word 2,$(subst :, ,$(scale))) SLEW_ESTIMATE_OUT=$(call slew_estimate_table,$(scale)) \
	    openroad -no_init -exit -threads $(SLEW_ESTIMATE_THREADS) scripts/slew_estimate.tcl \
	    > $(basename $(call slew_estimate_table,$(scale))).log 2>&1 \
	    || { tail -n 20 $(basename $(call slew_estimate_table,$(scale))).log; exit 1; }; } &) wait
	$(PYTHON) scripts/slew_estimate.py $(foreach scale,$(SLEW_ESTIMATE_SCALES),$(call slew_estimate_table,$(scale)))
