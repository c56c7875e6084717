# checks of the sign-off modes' constraints on the synthesized netlist
# An empty CONSTRAINT_SPEF times the netlist with ideal clocks.
CONSTRAINT_DATABASE ?= $(RESULTS)/1_synth.odb
CONSTRAINT_SPEF ?=
CONSTRAINT_CORNERS ?= SS
CONSTRAINT_BUILD ?= build/constraint-checks
CONSTRAINT_MODES = func capture shift
CONSTRAINT_CASES = $(wildcard tests/cases/constraints/*.tcl)
.PHONY: constraint-checks constraint-checks-cases constraint-checks-final

constraint_check = CHECK_DATABASE=$(CONSTRAINT_DATABASE) CHECK_SPEF=$(CONSTRAINT_SPEF) CHECK_MODE=$(1) \
    CHECK_CORNER=$(2) CHECK_EDIT=$(3) $(OPENROAD) scripts/constraint_checks.tcl > $(4) 2>&1

# The database is not a prerequisite, so that the checks can run beside a
# make of the flow's stages without evaluating their stamps a second time.
constraint-checks:
	@test -s $(CONSTRAINT_DATABASE) || { echo "$(CONSTRAINT_DATABASE): no such database"; exit 1; }
	@mkdir -p $(CONSTRAINT_BUILD)
	@status=0; \
	for corner in $(CONSTRAINT_CORNERS); do \
	    for mode in $(CONSTRAINT_MODES); do \
	        log=$(CONSTRAINT_BUILD)/$$mode.$$corner.log; \
	        $(call constraint_check,$$mode,$$corner,,$$log); \
	        grep '^constraint check' $$log; \
	        if [ "$$(tail -n 1 $$log)" = "CONSTRAINT CHECKS PASS" ]; then \
	            echo "constraint-checks $$mode at $$corner: passed"; \
	        else \
	            echo "constraint-checks $$mode at $$corner: failed, see $$log"; status=1; \
	        fi; \
	    done; \
	done; \
	$(MAKE) --no-print-directory constraint-checks-cases || status=1; \
	exit $$status

# the same on the final database, which also gives the macro inputs' slack
constraint-checks-final:
	@$(MAKE) --no-print-directory constraint-checks CONSTRAINT_DATABASE=$(RESULTS)/6_final.odb \
	    CONSTRAINT_SPEF=$(RESULTS)/6_final.spef CONSTRAINT_CORNERS="SS FF" CONSTRAINT_BUILD=build/constraint-checks-final

# Each case edits a mode's constraints after they are read and must make
# the check fail with the message on its "# expect:" line.
constraint-checks-cases:
	@test -s $(CONSTRAINT_DATABASE) || { echo "$(CONSTRAINT_DATABASE): no such database"; exit 1; }
	@test -n "$(CONSTRAINT_CASES)" || { echo "no cases in tests/cases/constraints"; exit 1; }
	@mkdir -p $(CONSTRAINT_BUILD)/cases
	@for case in $(CONSTRAINT_CASES); do \
	    log=$(CONSTRAINT_BUILD)/cases/$$(basename $$case .tcl).log; \
	    mode=$$(sed -n 's/^# mode: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$mode" -a -n "$$expected" || { echo "$$case: no mode or expect line"; exit 1; }; \
	    if $(call constraint_check,$$mode,SS,$$case,$$log); then \
	        echo "$$case: the check passed bad constraints"; exit 1; \
	    elif [ "$$(tail -n 1 $$log | cut -d: -f1)" != "CONSTRAINT CHECKS FAIL" ]; then \
	        echo "$$case: the check ended without a verdict, see $$log"; exit 1; \
	    elif ! grep -q -e "$$expected" $$log; then \
	        echo "$$case: failed without the expected message, see $$log"; exit 1; \
	    else \
	        echo "$$case: failed as expected"; grep -m 1 -e "$$expected" $$log; \
	    fi; \
	done
