# Tile enable restore after a scan test, on the patched RTL of release 1.1

FLOW_HOME ?= /opt/orfs/flow
SCAN_RESTORE_BUILD := build/scan_restore
SCAN_RESTORE_JOBS := 4
SCAN_RESTORE_SEEDS ?= $(shell seq 1 64)
SCAN_RESTORE_SIM_EXE ?= poppy
SCAN_RESTORE_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Each seed starts bary_top, its tiles, SRAM models and clock gate cells from its own random two-state value in
# every flop and latch. The bench draws its clock phases and mask from the same seed.
SCAN_RESTORE_SIM = $(SCAN_RESTORE_SIM_EXE) sim --threads 1 --timescale 1ns/1ps -f $(SCAN_RESTORE_BUILD)/files.f \
    --top scan_restore_tb --two-state-module bary_top

# The must-fail run takes the same seeds and seed 175, the one of seeds 1 to 400 whose start state leaves the
# copies unequal after a core reset alone with poppy 2026-12-14 3b6340a265dc. Another version can draw other start
# states, and the target then fails until a new search finds such a seed.
SCAN_RESTORE_BAD_SEEDS ?= $(SCAN_RESTORE_SEEDS) 175

.PHONY: test-scan-restore test-bad-scan-restore

# List the sources
$(SCAN_RESTORE_BUILD)/files.f: $(ECO_SRC)/applied tests/scan_restore/scan_restore_tb.sv
	@mkdir -p $(@D)
	@{ echo $(ECO_SRC)/rtl/bary_pkg.sv; ls $(ECO_SRC)/rtl/*.sv | grep -v '/bary_pkg\.sv$$'; \
	    echo $(ECO_SRC)/tb/models/fakeram_256x64.sv; echo -v $(SCAN_RESTORE_GATE_MODEL); \
	    echo tests/scan_restore/scan_restore_tb.sv; } > $@

# Run sequence $(1) for each seed of $(2), four at a time, and print each seed's result line as it ends
define scan_restore_run
	@rm -rf $(SCAN_RESTORE_BUILD)/$(1)
	@mkdir -p $(SCAN_RESTORE_BUILD)/$(1)
	@echo "scan-restore: sequence $(1), $(words $(2)) seeds, logs in $(SCAN_RESTORE_BUILD)/$(1)"
	@printf '%s\n' $(2) | xargs -P $(SCAN_RESTORE_JOBS) -I{} sh -c \
	    '$(SCAN_RESTORE_SIM) --two-state=random:{} +seed={} +sequence=$(1) > $(SCAN_RESTORE_BUILD)/$(1)/seed_{}.log 2>&1; \
	    echo $$? > $(SCAN_RESTORE_BUILD)/$(1)/seed_{}.rc; \
	    grep -h "^SCAN RESTORE" $(SCAN_RESTORE_BUILD)/$(1)/seed_{}.log || echo "SCAN RESTORE seed {}: no result line"'
endef

test-scan-restore: eco-src $(SCAN_RESTORE_BUILD)/files.f
	$(call scan_restore_run,restore,$(SCAN_RESTORE_SEEDS))
	@python3 tests/scan_restore/results.py --logs $(SCAN_RESTORE_BUILD)/restore --seeds "$(SCAN_RESTORE_SEEDS)" \
	    --misses tests/scan_restore/misses.txt --name test-scan-restore

test-bad-scan-restore: eco-src $(SCAN_RESTORE_BUILD)/files.f
	$(call scan_restore_run,core_reset_only,$(SCAN_RESTORE_BAD_SEEDS))
	@python3 tests/scan_restore/results.py --logs $(SCAN_RESTORE_BUILD)/core_reset_only --seeds "$(SCAN_RESTORE_BAD_SEEDS)" \
	    --must-fail copies --name test-bad-scan-restore
