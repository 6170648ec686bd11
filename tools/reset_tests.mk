# Top-level reset tests, on release 1.3's sources and on release 1.2's

FLOW_HOME ?= /opt/orfs/flow
RESET_TESTS_BUILD := build/reset_tests
RESET_TESTS_JOBS ?= 4
RESET_TESTS_SIM_EXE ?= poppy
RESET_TESTS_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs as case:seed, longest first so that the four jobs end together
RESET_TESTS_RUNS ?= table_core:1 table_ring:1 table_both:1 table_core:2 table_ring:2 table_both:2 \
    enable_core:1 enable_ring:1 enable_both:1 enable_core:2 enable_ring:2 enable_both:2 \
    $(foreach seed,1 2 3 4 5 6 7 8 9 10 11 12,start_both:$(seed) start_core:$(seed) start_ring:$(seed)) \
    exit_core:1 exit_core:2 exit_ring:1 exit_ring:2 exit_both:1 exit_both:2 \
    $(foreach seed,1 2 3 4,core_mid:$(seed) ring_mid:$(seed) both_mid:$(seed)) open_core:1 open_core:2

# Cases with a core reset alone, where the copies of the tile enable register must end equal
RESET_TESTS_CORE_ALONE := core_mid,open_core,start_core,enable_core,table_core,exit_core

# Runs named start_* start every flop, latch and memory word under bary_top at a random two-state value drawn from
# the run's seed. The others start from X in four-state simulation, which runs about ten times faster.
RESET_TESTS_SIM = $(RESET_TESTS_SIM_EXE) sim --threads 1 --timescale 1ns/1ps --top reset_tb

.PHONY: test-reset test-bad-reset

# List the sources of release $(1) from folder $(2)
define reset_tests_files
$(RESET_TESTS_BUILD)/$(1)/files.f: $(2)/applied tests/reset/reset_tb.sv
	@mkdir -p $$(@D)
	@{ echo $(2)/rtl/bary_pkg.sv; ls $(2)/rtl/*.sv | grep -v '/bary_pkg\.sv$$$$'; \
	    echo $(ECO_SRC)/tb/models/fakeram_256x64.sv; echo -v $(RESET_TESTS_GATE_MODEL); \
	    echo tests/reset/reset_tb.sv; } > $$@
endef

$(eval $(call reset_tests_files,release_1_3,$(RESET_SRC)))
$(eval $(call reset_tests_files,release_1_2,$(ECO_SRC)))

# Run every case of RESET_TESTS_RUNS on release $(1), four at a time, and print each run's result line as it ends
define reset_tests_run
	@rm -rf $(RESET_TESTS_BUILD)/$(1)/logs
	@mkdir -p $(RESET_TESTS_BUILD)/$(1)/logs
	@echo "reset tests: $(words $(RESET_TESTS_RUNS)) runs on $(1), $(RESET_TESTS_JOBS) at a time, logs in $(RESET_TESTS_BUILD)/$(1)/logs"
	@start=$$(date +%s); \
	printf '%s\n' $(RESET_TESTS_RUNS) | xargs -P $(RESET_TESTS_JOBS) -I{} sh -c \
	    'run={}; name=$${run%%:*}; seed=$${run##*:}; log=$(RESET_TESTS_BUILD)/$(1)/logs/$${name}_$${seed}; \
	    case $$name in start_*) state="--two-state-module bary_top --two-state=random:$$seed";; *) state="";; esac; \
	    $(RESET_TESTS_SIM) -f $(RESET_TESTS_BUILD)/$(1)/files.f $$state +case=$$name +seed=$$seed > $$log.log 2>&1; \
	    echo $$? > $$log.rc; \
	    grep -h "^RESET TEST" $$log.log || echo "RESET TEST case $$name seed $$seed: no result line"'; \
	echo "reset tests: $(1) took $$(( $$(date +%s) - start )) s"
endef

test-reset: reset-src eco-src $(RESET_TESTS_BUILD)/release_1_3/files.f
	$(call reset_tests_run,release_1_3)
	@python3 tests/reset/results.py --logs $(RESET_TESTS_BUILD)/release_1_3/logs --runs "$(RESET_TESTS_RUNS)" \
	    --misses tests/reset/misses.txt --name test-reset

# Release 1.2 must fail on a frame from before a ring reset that leaves ring_out after it (D10), and on copies of
# the tile enable register that differ after a core reset alone (D6)
test-bad-reset: eco-src $(RESET_TESTS_BUILD)/release_1_2/files.f
	$(call reset_tests_run,release_1_2)
	@python3 tests/reset/results.py --logs $(RESET_TESTS_BUILD)/release_1_2/logs --runs "$(RESET_TESTS_RUNS)" \
	    --must-fail stale_frame --must-fail copies:$(RESET_TESTS_CORE_ALONE) --name test-bad-reset
