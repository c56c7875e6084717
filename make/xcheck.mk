# four-state reset check on a gate-level netlist
NETLIST ?= $(RESULTS)/6_final.v
XCHECK_BUILD ?= build/xcheck-netlist
XCHECK_NETLIST_CASES = $(wildcard tests/faults/netlist/*.sed)
.PHONY: xcheck-netlist xcheck-netlist-cases

xcheck-netlist:
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh --out $(XCHECK_BUILD)/netlist $(NETLIST) || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist-cases NETLIST=$(NETLIST) XCHECK_BUILD=$(XCHECK_BUILD) || status=1; \
	exit $$status

# Each case edits a copy of the netlist and must make the check fail with the
# message named on its "# expect:" line.
xcheck-netlist-cases:
	@test -n "$(XCHECK_NETLIST_CASES)" || { echo "no cases in tests/faults/netlist"; exit 1; }
	@test -s $(NETLIST) || { echo "$(NETLIST): no such netlist"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)/cases
	@for case in $(XCHECK_NETLIST_CASES); do \
	    name=$(XCHECK_BUILD)/cases/$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: no expect line"; exit 1; }; \
	    sed -f $$case $(NETLIST) > $$name.v || exit 1; \
	    if cmp -s $(NETLIST) $$name.v; then echo "$$case: the edit changed nothing"; exit 1; fi; \
	    if FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh --out $$name $$name.v > $$name.log 2>&1; then \
	        echo "$$case: the reset check passed a bad netlist"; exit 1; \
	    elif ! grep -q -e "$$expected" $$name.log; then \
	        echo "$$case: failed without the expected message, see $$name.log"; exit 1; \
	    else \
	        echo "$$case: failed as expected"; grep -m 2 -e "$$expected" $$name.log; grep "^XCHECK" $$name.log; \
	    fi; \
	done
