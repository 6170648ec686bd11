# Reset tests of the tile, and the tile enable restore of release 1.3

FLOW_HOME ?= /opt/orfs/flow
RESET_TILE_BUILD := build/reset_tile
RESET_TILE_JOBS := 4
RESET_TILE_SEEDS ?= $(shell seq 1 16)
RESTORE_13_SEEDS ?= $(shell seq 1 16)
RESTORE_13_FUNC_SEEDS ?= $(shell seq 1 8)
RESET_TILE_SIM_EXE ?= poppy
RESET_TILE_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_TILE_RESULTS := python3 tests/reset_tile/results.py --logs $(RESET_TILE_BUILD)

# Each seed starts the module under test from its own random two-state value in every flop, latch and memory
# word, and the bench draws its clock phases and stimulus from the same seed. The fast two-state forms gave the
# same log as the plain ones on one seed of the tile bench, in a tenth of the time.
RESET_TILE_SIM = $(RESET_TILE_SIM_EXE) sim --threads 1 --timescale 1ns/1ps --two-state-fast

# Benches and their modules under test
RESET_TILE_BENCH := -f $(RESET_TILE_BUILD)/tile.f --top reset_tile_tb --two-state-module bary_tile
RESTORE_13_BENCH := -f $(RESET_TILE_BUILD)/top_13.f tests/restore_13/restore_13_tb.sv --top restore_13_tb \
    --two-state-module bary_top
RESTORE_12_BENCH := -f $(RESET_TILE_BUILD)/top_12.f tests/restore_13/restore_13_tb.sv --top restore_13_tb \
    --two-state-module bary_top
SCAN_RESTORE_13_BENCH := -f $(RESET_TILE_BUILD)/top_13.f tests/scan_restore/scan_restore_tb.sv --top scan_restore_tb \
    --two-state-module bary_top

# Runs of the restore bench on release 1.3: name, then plusargs with commas for spaces. The functional periods
# take about five times as long to simulate, so most of their runs take fewer seeds. The ring reset after the core
# reset takes all, because release 1.2 fails its ring check at seeds 1, 10 and 12.
RESTORE_13_RUNS := \
    shift_together:+sequence=together,+periods=shift \
    shift_core_first:+sequence=core_first,+periods=shift \
    shift_ring_first:+sequence=ring_first,+periods=shift \
    shift_core_then_ring:+sequence=core_then_ring,+periods=shift \
    shift_ring_then_core:+sequence=ring_then_core,+periods=shift \
    shift_core_only:+sequence=core_only,+periods=shift \
    shift_core_only_open:+sequence=core_only,+periods=shift,+open_request \
    func_core_then_ring:+sequence=core_then_ring,+periods=func
RESTORE_13_FUNC_RUNS := \
    func_together:+sequence=together,+periods=func \
    func_core_only:+sequence=core_only,+periods=func \
    func_core_only_open:+sequence=core_only,+periods=func,+open_request
reset_tile_comma := ,
restore_run_name = $(firstword $(subst :, ,$(1)))
restore_run_args = $(subst $(reset_tile_comma), ,$(word 2,$(subst :, ,$(1))))

# Release 1.2's must-fail seed of its own bench, which draws other start states than the bench of release 1.3
RESTORE_12_SEED := 175

# Release 1.2 with a core reset alone, a request left open by the start state, and after a ring reset at the
# functional periods
RESTORE_12_OPEN_SEEDS := 1 2 3 4
RESTORE_12_CORE_SEEDS := $(shell seq 17 24)
RESTORE_12_CORE_SEED := 20
RESTORE_12_RING_SEEDS := $(shell seq 1 16)

.PHONY: test-reset-tile test-bad-reset-tile test-restore-13 test-bad-restore-13

# List the sources: the tile's from its design file, and releases 1.2 and 1.3 of the top from their copies
$(RESET_TILE_BUILD)/tile.f: designs/bary_tile.json tests/reset_tile/reset_tile_tb.sv
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("designs/bary_tile.json"))["files"]))'; \
	    echo -v $(RESET_TILE_GATE_MODEL); echo tests/reset_tile/reset_tile_tb.sv; } > $@

$(RESET_TILE_BUILD)/top_13.f: $(RESET_SRC)/applied
	@mkdir -p $(@D)
	@{ echo $(RESET_SRC)/rtl/bary_pkg.sv; ls $(RESET_SRC)/rtl/*.sv | grep -v '/bary_pkg\.sv$$'; \
	    echo $(RESET_SRC)/tb/models/fakeram_256x64.sv; echo -v $(RESET_TILE_GATE_MODEL); } > $@

$(RESET_TILE_BUILD)/top_12.f: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@{ echo $(ECO_SRC)/rtl/bary_pkg.sv; ls $(ECO_SRC)/rtl/*.sv | grep -v '/bary_pkg\.sv$$'; \
	    echo $(ECO_SRC)/tb/models/fakeram_256x64.sv; echo -v $(RESET_TILE_GATE_MODEL); } > $@

# Add a run to a job list: $(1) list, $(2) folder of its logs, $(3) seeds, $(4) the simulator's arguments
define reset_tile_jobs
	@printf '$(2) %s $(4)\n' $(3) >> $(1)

endef

# Add the runs of release 1.3's restore bench named in list $(1), each with seeds $(2)
define restore_13_jobs
	$(foreach run,$(1),$(call reset_tile_jobs,$(RESTORE_13_LOGS)/jobs.txt,$(RESTORE_13_LOGS)/$(call restore_run_name,$(run)),$(2),$(RESTORE_13_BENCH) $(call restore_run_args,$(run))))
endef

RESTORE_13_LOGS := $(RESET_TILE_BUILD)/restore_13
RESTORE_12_LOGS := $(RESET_TILE_BUILD)/release_12
RESTORE_12_JOBS := $(RESTORE_12_LOGS)/jobs.txt

# Run every job of list $(1), four at a time, one log and exit code a seed, and print each result line as it ends
define reset_tile_run
	@echo "reset-tile: $$(wc -l < $(1)) runs, logs in $(RESET_TILE_BUILD)"
	@xargs -P $(RESET_TILE_JOBS) -L1 sh -c 'folder=$$0; seed=$$1; shift; mkdir -p $$folder; \
	    $(RESET_TILE_SIM) --two-state=random:$$seed +seed=$$seed "$$@" > $$folder/seed_$$seed.log 2>&1; \
	    echo $$? > $$folder/seed_$$seed.rc; \
	    grep -h "^RESET TILE\|^RESTORE\|^SCAN RESTORE" $$folder/seed_$$seed.log | cut -c1-150 \
	        || echo "$$folder seed $$seed: no result line"' < $(1)
endef

# Tile resets from random start states, in mid-traffic and across the table crossing
test-reset-tile: $(RESET_TILE_BUILD)/tile.f
	@rm -rf $(RESET_TILE_BUILD)/tile && mkdir -p $(RESET_TILE_BUILD)/tile
	$(call reset_tile_jobs,$(RESET_TILE_BUILD)/tile/jobs.txt,$(RESET_TILE_BUILD)/tile,$(RESET_TILE_SEEDS),$(RESET_TILE_BENCH))
	$(call reset_tile_run,$(RESET_TILE_BUILD)/tile/jobs.txt)
	@$(RESET_TILE_RESULTS) --runs tile --seeds "$(RESET_TILE_SEEDS)" --misses tests/reset_tile/misses.txt \
	    --name test-reset-tile

# Each damaged copy of the tile must fail its own check
test-bad-reset-tile: $(RESET_TILE_BUILD)/tile.f
	@rm -rf $(RESET_TILE_BUILD)/damaged_tile && mkdir -p $(RESET_TILE_BUILD)/damaged_tile
	@python3 tests/reset_tile/damage.py --list tile > $(RESET_TILE_BUILD)/damaged_tile/list.txt
	@while read name check extra; do \
	    python3 tests/reset_tile/damage.py --out $(RESET_TILE_BUILD)/damaged_tile/$$name/rtl $$name > /dev/null || exit 1; \
	    echo "$(RESET_TILE_BUILD)/damaged_tile/$$name 1 -f $(RESET_TILE_BUILD)/damaged_tile/$$name/rtl/sources.f \
	        -v $(RESET_TILE_GATE_MODEL) tests/reset_tile/reset_tile_tb.sv --top reset_tile_tb \
	        --two-state-module bary_tile" >> $(RESET_TILE_BUILD)/damaged_tile/jobs.txt; \
	done < $(RESET_TILE_BUILD)/damaged_tile/list.txt
	$(call reset_tile_run,$(RESET_TILE_BUILD)/damaged_tile/jobs.txt)
	@$(RESET_TILE_RESULTS)/damaged_tile --runs "$$(cut -d' ' -f1 $(RESET_TILE_BUILD)/damaged_tile/list.txt)" \
	    --seeds 1 --damages $(RESET_TILE_BUILD)/damaged_tile/list.txt --name test-bad-reset-tile

# The restore sequence on release 1.3 at the shift and functional periods, in every order of the resets, and
# release 1.2's own bench with a core reset alone at its must-fail seed, judged by its copies check alone
test-restore-13: reset-src $(RESET_TILE_BUILD)/top_13.f
	@rm -rf $(RESTORE_13_LOGS) && mkdir -p $(RESTORE_13_LOGS)
	$(call restore_13_jobs,$(RESTORE_13_FUNC_RUNS),$(RESTORE_13_FUNC_SEEDS))
	$(call restore_13_jobs,$(RESTORE_13_RUNS),$(RESTORE_13_SEEDS))
	$(call reset_tile_jobs,$(RESTORE_13_LOGS)/jobs.txt,$(RESTORE_13_LOGS)/release_12_bench,$(RESTORE_12_SEED),$(SCAN_RESTORE_13_BENCH) +sequence=core_reset_only)
	$(call reset_tile_run,$(RESTORE_13_LOGS)/jobs.txt)
	@failed=""; \
	$(RESET_TILE_RESULTS)/restore_13 --runs "$(foreach run,$(RESTORE_13_RUNS),$(call restore_run_name,$(run)))" \
	    --seeds "$(RESTORE_13_SEEDS)" --misses tests/restore_13/misses.txt --name test-restore-13 || failed=1; \
	$(RESET_TILE_RESULTS)/restore_13 --runs "$(foreach run,$(RESTORE_13_FUNC_RUNS),$(call restore_run_name,$(run)))" \
	    --seeds "$(RESTORE_13_FUNC_SEEDS)" --misses tests/restore_13/misses.txt --name test-restore-13-func || failed=1; \
	$(RESET_TILE_RESULTS)/restore_13 --runs release_12_bench --seeds $(RESTORE_12_SEED) --only copies \
	    --name test-restore-13-release-12-bench || failed=1; \
	test -z "$$failed"

# Release 1.2 must fail the copies check with a core reset alone and the ring check after a ring reset at the
# functional periods, and each damaged copy of release 1.3 its own check
test-bad-restore-13: eco-src reset-src $(RESET_TILE_BUILD)/top_12.f $(RESET_TILE_BUILD)/top_13.f
	@rm -rf $(RESTORE_12_LOGS) $(RESET_TILE_BUILD)/damaged_top
	@mkdir -p $(RESTORE_12_LOGS) $(RESET_TILE_BUILD)/damaged_top
	$(call reset_tile_jobs,$(RESTORE_12_JOBS),$(RESTORE_12_LOGS)/func_core_only_open,$(RESTORE_12_OPEN_SEEDS),$(RESTORE_12_BENCH) +sequence=core_only +periods=func +open_request)
	$(call reset_tile_jobs,$(RESTORE_12_JOBS),$(RESTORE_12_LOGS)/func_core_only,$(RESTORE_12_CORE_SEEDS),$(RESTORE_12_BENCH) +sequence=core_only +periods=func)
	$(call reset_tile_jobs,$(RESTORE_12_JOBS),$(RESTORE_12_LOGS)/func_core_then_ring,$(RESTORE_12_RING_SEEDS),$(RESTORE_12_BENCH) +sequence=core_then_ring +periods=func)
	@python3 tests/reset_tile/damage.py --list top > $(RESET_TILE_BUILD)/damaged_top/list.txt
	@while read name check plusargs; do \
	    python3 tests/reset_tile/damage.py --rtl $(RESET_SRC)/rtl --out $(RESET_TILE_BUILD)/damaged_top/$$name/rtl \
	        $$name > /dev/null || exit 1; \
	    echo "$(RESET_TILE_BUILD)/damaged_top/$$name 1 -f $(RESET_TILE_BUILD)/damaged_top/$$name/rtl/sources.f \
	        $(RESET_SRC)/tb/models/fakeram_256x64.sv -v $(RESET_TILE_GATE_MODEL) tests/restore_13/restore_13_tb.sv \
	        --top restore_13_tb --two-state-module bary_top $$plusargs" >> $(RESTORE_12_JOBS); \
	done < $(RESET_TILE_BUILD)/damaged_top/list.txt
	$(call reset_tile_run,$(RESTORE_12_JOBS))
	@failed=""; \
	$(RESET_TILE_RESULTS)/release_12 --runs func_core_only_open --seeds "$(RESTORE_12_OPEN_SEEDS)" --must-fail copies \
	    $(foreach seed,$(RESTORE_12_OPEN_SEEDS),--must-fail-seed $(seed)) --name test-bad-restore-13 || failed=1; \
	$(RESET_TILE_RESULTS)/release_12 --runs func_core_only --seeds "$(RESTORE_12_CORE_SEEDS)" --must-fail copies \
	    --must-fail-seed $(RESTORE_12_CORE_SEED) --name test-bad-restore-13 || failed=1; \
	$(RESET_TILE_RESULTS)/release_12 --runs func_core_then_ring --seeds "$(RESTORE_12_RING_SEEDS)" --must-fail ring \
	    --name test-bad-restore-13 || failed=1; \
	$(RESET_TILE_RESULTS)/damaged_top --runs "$$(cut -d' ' -f1 $(RESET_TILE_BUILD)/damaged_top/list.txt)" \
	    --seeds 1 --damages $(RESET_TILE_BUILD)/damaged_top/list.txt --name test-bad-restore-13 || failed=1; \
	test -z "$$failed"
