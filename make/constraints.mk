# checks of the sign-off modes' constraints on the synthesized netlist
CONSTRAINT_DATABASE ?= $(RESULTS)/1_synth.odb
CONSTRAINT_BUILD ?= build/constraint-checks
CONSTRAINT_MODES = func capture shift
CONSTRAINT_CASES = $(wildcard tests/cases/constraints/*.tcl)
.PHONY: constraint-checks constraint-checks-cases

constraint_check = CHECK_DATABASE=$(CONSTRAINT_DATABASE) CHECK_MODE=$(1) CHECK_EDIT=$(2) \
    $(OPENROAD) scripts/constraint_checks.tcl > $(3) 2>&1

constraint-checks: $(CONSTRAINT_DATABASE)
	@mkdir -p $(CONSTRAINT_BUILD)
	@status=0; \
	for mode in $(CONSTRAINT_MODES); do \
	    log=$(CONSTRAINT_BUILD)/$$mode.log; \
	    $(call constraint_check,$$mode,,$$log); \
	    grep '^constraint check' $$log; \
	    if [ "$$(tail -n 1 $$log)" = "CONSTRAINT CHECKS PASS" ]; then \
	        echo "constraint-checks $$mode: passed"; \
	    else \
	        echo "constraint-checks $$mode: failed, see $$log"; status=1; \
	    fi; \
	done; \
	$(MAKE) --no-print-directory constraint-checks-cases || status=1; \
	exit $$status

# Each case edits a mode's constraints after they are read and must make
# the check fail with the message on its "# expect:" line.
constraint-checks-cases: $(CONSTRAINT_DATABASE)
	@test -n "$(CONSTRAINT_CASES)" || { echo "no cases in tests/cases/constraints"; exit 1; }
	@mkdir -p $(CONSTRAINT_BUILD)/cases
	@for case in $(CONSTRAINT_CASES); do \
	    log=$(CONSTRAINT_BUILD)/cases/$$(basename $$case .tcl).log; \
	    mode=$$(sed -n 's/^# mode: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$mode" -a -n "$$expected" || { echo "$$case: no mode or expect line"; exit 1; }; \
	    if $(call constraint_check,$$mode,$$case,$$log); then \
	        echo "$$case: the check passed bad constraints"; exit 1; \
	    elif [ "$$(tail -n 1 $$log | cut -d: -f1)" != "CONSTRAINT CHECKS FAIL" ]; then \
	        echo "$$case: the check ended without a verdict, see $$log"; exit 1; \
	    elif ! grep -q -e "$$expected" $$log; then \
	        echo "$$case: failed without the expected message, see $$log"; exit 1; \
	    else \
	        echo "$$case: failed as expected"; grep -m 1 -e "$$expected" $$log; \
	    fi; \
	done
