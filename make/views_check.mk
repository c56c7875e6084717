# read-back of the hand-off views
VIEWS_DIR ?= build/views
VIEWS_CHECK_DIR ?= build/views-check
VIEWS_CHECK_THREADS ?= 2
VIEWS_CHECK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_CHECK_RUN = $(VIEWS_CHECK_PYTHON) scripts/check_views.py --platform $(FLOW_HOME)/platforms/asap7 \
    --slow-libs '$(view_libs_SS)' --fast-libs '$(view_libs_FF)' --threads $(VIEWS_CHECK_THREADS)
VIEWS_CHECK_CASES = $(wildcard tests/cases/views/*.sed)

.PHONY: check-views check-views-cases

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(VIEWS_CHECK_RUN) $(VIEWS_DIR) --out $(VIEWS_CHECK_DIR)/views > $(VIEWS_CHECK_DIR)/views.log 2>&1; \
	    status=$$?; cat $(VIEWS_CHECK_DIR)/views.log; \
	    test $$status -eq 0 -a "$$(tail -n 1 $(VIEWS_CHECK_DIR)/views.log)" = "VIEWS PASS"

# Each case edits one view of a copy and must make the check fail with the
# message on its "# expect:" line, which the intact views must not give. The
# cases share the timing reports of the intact views through a cache that
# each run starts empty.
check-views-cases:
	@test -n "$(VIEWS_CHECK_CASES)" || { echo "no cases in tests/cases/views"; exit 1; }
	@rm -rf $(VIEWS_CHECK_DIR)/cases $(VIEWS_CHECK_DIR)/cache
	@mkdir -p $(VIEWS_CHECK_DIR)/cases
	@$(VIEWS_CHECK_RUN) $(VIEWS_DIR) --out $(VIEWS_CHECK_DIR)/cases/intact --cache $(VIEWS_CHECK_DIR)/cache \
	    > $(VIEWS_CHECK_DIR)/cases/intact.log 2>&1; \
	    tail -n 1 $(VIEWS_CHECK_DIR)/cases/intact.log | grep -q '^VIEWS \(PASS\|FAIL\)$$' \
	    || { echo "no verdict on the intact views, see $(VIEWS_CHECK_DIR)/cases/intact.log"; exit 1; }
	@for case in $(VIEWS_CHECK_CASES); do \
	    name=$(VIEWS_CHECK_DIR)/cases/$$(basename $$case .sed); \
	    view=$$(sed -n 's/^# view: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$view" -a -n "$$expected" || { echo "$$case: no view or expect line"; exit 1; }; \
	    test -s $(VIEWS_DIR)/$$view || { echo "$$case: $(VIEWS_DIR)/$$view is missing or empty"; exit 1; }; \
	    if grep -q -e "$$expected" $(VIEWS_CHECK_DIR)/cases/intact.log; then \
	        echo "$$case: the intact views already give the expected message"; exit 1; \
	    fi; \
	    mkdir -p $$name/views; \
	    for file in $(VIEWS_DIR)/vdsp*; do ln -s "$$(realpath $$file)" $$name/views/; done; \
	    rm $$name/views/$$view; \
	    sed -f $$case $(VIEWS_DIR)/$$view > $$name/views/$$view || exit 1; \
	    if cmp -s $(VIEWS_DIR)/$$view $$name/views/$$view; then echo "$$case: the edit changed nothing"; exit 1; fi; \
	    if $(VIEWS_CHECK_RUN) $$name/views --out $$name/check --cache $(VIEWS_CHECK_DIR)/cache > $$name.log 2>&1; then \
	        echo "$$case: the views check passed a damaged view"; exit 1; \
	    elif ! grep -q -e "$$expected" $$name.log; then \
	        echo "$$case: failed without the expected message, see $$name.log"; exit 1; \
	    else \
	        echo "$$case: failed as expected"; grep -m 3 -e "$$expected" $$name.log; tail -n 1 $$name.log; \
	    fi; \
	done
