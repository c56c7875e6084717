# testbench at the ends of the accepted register-file range
# The sign-off bench must instantiate vdsp as it stands, so these runs build the
# same bench around tb/vdsp_vreg.sv, which sets VREG_COUNT. Every run starts
# from a random state of the flip-flops and memories.
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_START_SEED ?= 1
VREG_RUNS = workload load_use register_bound gather_stall operations fill_hazards config_frames \
    stream_random,1 stream_random,2 reset,1 reset,2
BENCH_SOURCES = scripts/sim/ICGx1_ASAP7_75t_L.v models/fakeram_256x128.sv models/fakeregfile_128x64.sv \
    $(RTL) tb/vdsp_vreg.sv tb/vdsp_tb.sv

.PHONY: bench-vreg bench-vreg-12 bench-vreg-24 bench-vreg-cases bench-random-start bench-random-start-runs \
    bench-random-start-cases
bench-vreg: bench-vreg-12 bench-vreg-24 bench-vreg-cases

$(BENCH_BUILD)/vreg%/obj/bench: $(BENCH_SOURCES) design.json make/bench.mk
	@mkdir -p $(BENCH_BUILD)/vreg$*
	@echo "bench-vreg: building VREG_COUNT $*, log in $(BENCH_BUILD)/vreg$*/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	    +define+BENCH_DUT=vdsp_vreg +define+BENCH_VREG_COUNT=$* \
	    --top-module vdsp_tb --Mdir $(BENCH_BUILD)/vreg$*/obj -o bench $(BENCH_SOURCES) \
	    > $(BENCH_BUILD)/vreg$*/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/vreg$*/build.log; exit 1; }

# A run passes on a last line of BENCH PASS, ahead of the simulator's own
# report lines, with no failure or error before it. A missing case file ends
# the run with BENCH FAIL, so it cannot pass.
bench_run = $(1) +test=$(2) +seed=$(3) +period_ns=$(BENCH_PERIOD_NS) \
    +verilator+rand+reset+2 +verilator+seed+$(BENCH_START_SEED) > $(4) 2>&1

bench-vreg-12 bench-vreg-24: bench-vreg-%: $(BENCH_BUILD)/vreg%/obj/bench
	@passed=0; failed=0; \
	for run in $(VREG_RUNS); do \
	    name=$${run%%,*}; seed=1; case $$run in *,*) seed=$${run##*,} ;; esac; \
	    log=$(BENCH_BUILD)/vreg$*/$$name.$$seed.log; \
	    $(call bench_run,$<,vreg$*_$$name,$$seed,$$log); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "vreg$*_$$name seed $$seed: failed, see $$log"; \
	        grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log; \
	    fi; \
	done; \
	echo "bench-vreg-$*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a run that must fail: bench, case name, log
define bench_must_fail
	@case=tests/cases/$(2); \
	test -s $$case.stim.hex -a -s $$case.out.hex || { echo "$$case: missing"; exit 1; }; \
	$(call bench_run,$(1),$(2),1,$(3)); \
	if [ "$$(grep -v '^- ' $(3) | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$$case on $(1): the bench passed a bad input"; exit 1; \
	elif grep -q 'BENCH FAIL' $(3); then \
	    echo "$$case on $(1): failed as expected"; grep -m 1 'BENCH FAIL' $(3); \
	else \
	    echo "$$case on $(1): the run ended without a verdict, see $(3)"; exit 1; \
	fi
endef

# The expected beats of a 16-entry register file must fail a run on 12 entries.
bench-vreg-cases: $(BENCH_BUILD)/vreg12/obj/bench
	$(call bench_must_fail,$<,vreg12_bad_bound,$(BENCH_BUILD)/vreg12/bad_bound.log)

# the sign-off runs from random start states of the design as built
BENCH_START_SEEDS ?= 1 2 3
BENCH_PLUSARGS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

$(BENCH_BUILD)/start/obj/bench: $(BENCH_SOURCES) design.json make/bench.mk
	@mkdir -p $(BENCH_BUILD)/start
	@echo "bench-random-start: building, log in $(BENCH_BUILD)/start/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	    --top-module vdsp_tb --Mdir $(BENCH_BUILD)/start/obj -o bench $(filter-out tb/vdsp_vreg.sv,$(BENCH_SOURCES)) \
	    > $(BENCH_BUILD)/start/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/start/build.log; exit 1; }

bench-random-start: bench-random-start-runs bench-random-start-cases

# the beats of a 12-entry register file must fail the design as built
bench-random-start-cases: $(BENCH_BUILD)/start/obj/bench
	$(call bench_must_fail,$<,vreg12_register_bound,$(BENCH_BUILD)/start/register_bound.log)

bench-random-start-runs: $(BENCH_BUILD)/start/obj/bench
	@test -n "$(BENCH_PLUSARGS)" || { echo "bench-random-start: no runs in design.json"; exit 1; }; \
	passed=0; failed=0; \
	for start in $(BENCH_START_SEEDS); do \
	    for run in $(BENCH_PLUSARGS); do \
	        log=$(BENCH_BUILD)/start/$$(echo $$run | sed 's/+test=//; s/,+seed=/_/').$$start.log; \
	        $< $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) \
	            +verilator+rand+reset+2 +verilator+seed+$$start > $$log 2>&1; \
	        if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); echo "$$run from start $$start: failed, see $$log"; \
	            grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log; \
	        fi; \
	    done; \
	done; \
	echo "bench-random-start-runs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
