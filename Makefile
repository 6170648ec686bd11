# Vitoria-BARY build

.DEFAULT_GOAL := all
SHELL := /bin/bash
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
RESET_BUILD := build/reset
RESET_SRC := $(RESET_BUILD)/src
TILE_SIGNOFF_SPEF := build/bary_tile/signoff_spef
TILE_SIGNOFF_VIEWS := build/bary_tile/views_signoff

-include tools/top.mk
-include tools/checks.mk
-include tools/equiv.mk
-include tools/handoff.mk
-include tools/eco.mk
-include tools/scan_eco.mk
-include tools/scan_restore.mk
-include tools/reset_tests.mk
-include tools/reset_eco.mk
-include tools/reset_tile_tests.mk
-include tools/timing_eco.mk
include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: all FORCE
all: final-tile views-tile final-top picture-top

# Stage inputs by content
# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when they change, so a stage
# runs again only after a change of its own inputs, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Tile
TILE_BUILD := build/bary_tile
TILE_FLOW := flow/bary_tile
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/bary_tile/base
TILE_RTL_DIR ?= rtl
TILE_RTL = $(filter-out $(TILE_RTL_DIR)/bary_top%.sv,$(wildcard $(TILE_RTL_DIR)/*.sv))
TILE_SETTINGS := $(TILE_FLOW)/config.mk $(TILE_FLOW)/layer_rc.tcl

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile
synth-tile: $(TILE_BUILD)/synth.v
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
place-tile: $(TILE_BUILD)/3_place.odb
cts-tile: $(TILE_BUILD)/4_cts.odb
route-tile: $(TILE_BUILD)/5_route.odb
final-tile: $(TILE_BUILD)/6_final.odb
views-tile: $(TILE_BUILD)/views/bary_tile.lef

# Synthesis
$(TILE_BUILD)/synth.inputs: FORCE
	$(call stamp,$(TILE_RTL) tools/synth.tcl constraints/bary_tile.sdc,$(SYNTH_VERSION))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	@echo "synth-tile: synthesizing bary_tile"
	$(TILE_SYNTH) > $(TILE_BUILD)/synth.log 2>&1 || { tail -20 $(TILE_BUILD)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TILE_BUILD)/reports/synth_results.rpt

# Floorplan, scan flops and power grid
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v FORCE
	$(call stamp,$< constraints/bary_tile.sdc $(TILE_SETTINGS) $(TILE_FLOW)/floorplan.mk $(TILE_FLOW)/pins.py \
	    $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/floorplan_setup.tcl $(TILE_FLOW)/scan_insert.tcl,$(LAYOUT_VERSION))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	@echo "floorplan-tile: floorplan, pins, scan flops and power grid"
	$(TILE_LAYOUT) do-yosys do-1_synth do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE_BUILD)/2_floorplan.sdc
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# Placement, scan stitching and setup repair
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(TILE_BUILD)/2_floorplan.sdc $(TILE_SETTINGS) $(TILE_FLOW)/place.mk \
	    $(TILE_FLOW)/scan_stitch.tcl flow/common/scan_chains.tcl $(TILE_FLOW)/scan_enable.tcl \
	    $(TILE_FLOW)/place_repair.tcl $(TILE_FLOW)/write_def.tcl,$(LAYOUT_VERSION))

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/place.inputs
	@echo "place-tile: placement at the core period"
	cp $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.sdc $(TILE_RESULTS)/
	$(TILE_LAYOUT) do-place
	$(call TILE_LAYOUT_SCRIPT,$(abspath $(TILE_FLOW)/write_def.tcl),3_6_write_def) \
	    TILE_DEF_IN=3_place.odb TILE_DEF_OUT=$(abspath $(TILE_BUILD)/3_place.def)
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/3_place.sdc
	cp $(TILE_RESULTS)/3_place.odb $@

# Clock tree and repair
$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp,$< $(TILE_BUILD)/3_place.sdc constraints/bary_tile.sdc $(TILE_SETTINGS) $(TILE_FLOW)/cts.mk \
	    $(TILE_FLOW)/cts.tcl,$(LAYOUT_VERSION))

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/cts.inputs
	@echo "cts-tile: clock tree and timing repair"
	cp $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.sdc $(TILE_RESULTS)/
	$(TILE_LAYOUT) do-cts
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/4_cts.sdc
	cp $(TILE_RESULTS)/4_cts.odb $@

# Routing
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(TILE_BUILD)/4_cts.sdc $(TILE_SETTINGS),$(LAYOUT_VERSION))

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/route.inputs
	@echo "route-tile: global and detailed routing"
	cp $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_cts.sdc $(TILE_RESULTS)/
	$(TILE_LAYOUT) do-route
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_BUILD)/5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $@

# Final database, GDS and reports
$(TILE_BUILD)/final.inputs: $(TILE_BUILD)/5_route.odb FORCE
	$(call stamp,$< $(TILE_BUILD)/5_route.sdc $(TILE_SETTINGS),$(LAYOUT_VERSION))

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/final.inputs
	@echo "final-tile: final database and GDS"
	cp $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.sdc $(TILE_RESULTS)/
	$(TILE_LAYOUT) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.v \
	    $(TILE_RESULTS)/6_final.spef $(TILE_BUILD)/
	cp $(TILE_RESULTS)/6_final.odb $@

# Abstract views for the top: LEF, and Liberty at SS, FF and TT, each corner in a session of its own
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/6_final.odb FORCE
	$(call stamp,$< $(TILE_BUILD)/6_final.spef constraints/bary_tile.sdc $(TILE_FLOW)/views.tcl,$(LAYOUT_VERSION))

$(TILE_BUILD)/views/bary_tile.lef: $(TILE_BUILD)/views.inputs
	@echo "views-tile: LEF and timing views"
	@mkdir -p $(@D)
	$(foreach corner,ss ff tt,$(call TILE_LAYOUT_SCRIPT,$(abspath $(TILE_FLOW)/views.tcl),7_views_$(corner)) \
	    TILE_VIEW_CORNER=$(corner) &&) true

# Sign-off's extraction of the routed tile, read by release 1.4's views and by the flat check
# The flow's own extraction gives the tile 11% more wire capacitance than sign-off's (runs/ holds the comparison), so
# views and checks made since release 1.4 read this one. The released views stay on the flow's, so that the released
# tops rebuild as they were.
corner_name = $(subst ss,SS,$(subst ff,FF,$(subst tt,TT,$(1))))

.PHONY: views-signoff-tile
views-signoff-tile: $(TILE_SIGNOFF_VIEWS)/bary_tile_ss.lib

# The run's rule stands with the checks' rules.
$(TILE_SIGNOFF_SPEF).inputs: $(TILE_BUILD)/6_final.odb

$(TILE_BUILD)/views_signoff.inputs: $(TILE_SIGNOFF_SPEF)/report.json FORCE
	$(call stamp,$(TILE_BUILD)/6_final.odb $(foreach corner,SS FF TT,$(TILE_SIGNOFF_SPEF)/parasitics/$(corner).spef) \
	    constraints/bary_tile.sdc $(TILE_FLOW)/views.tcl,$(LAYOUT_VERSION))

$(TILE_SIGNOFF_VIEWS)/bary_tile_ss.lib: $(TILE_BUILD)/views_signoff.inputs
	@echo "views-signoff-tile: timing views on sign-off's parasitics"
	@mkdir -p $(@D)
	$(foreach corner,ss ff tt,$(call TILE_LAYOUT_SCRIPT,$(abspath $(TILE_FLOW)/views.tcl),7_views_signoff_$(corner)) \
	    TILE_VIEW_CORNER=$(corner) TILE_VIEW_DIR=$(abspath $(@D)) \
	    TILE_VIEW_SPEF=$(abspath $(TILE_SIGNOFF_SPEF))/parasitics/$(call corner_name,$(corner)).spef &&) true

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_BUILD)

# Release 1.1 sources
# The ECO's changes stand as patches in eco/, which apply to a copy of the released RTL and bench, so rtl/ and tb/
# stay as released.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_BUILD)/src.inputs: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES),eco sources)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.inputs
	@echo "eco-src: applying $(ECO_PATCHES)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(ECO_SRC) < $(patch) &&) true
	touch $@

# Release 1.3 sources
# The reset fix of release 1.3 stands as patches in eco/reset/, which apply after release 1.1's to another copy, so
# that the sources of releases 1.1 and 1.2 stay as they were.
RESET_PATCHES = $(sort $(wildcard eco/reset/*.patch))

.PHONY: reset-src
reset-src: $(RESET_SRC)/applied

$(RESET_BUILD)/src.inputs: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES) $(RESET_PATCHES),reset sources)

$(RESET_SRC)/applied: $(RESET_BUILD)/src.inputs
	@echo "reset-src: applying $(ECO_PATCHES) $(RESET_PATCHES)"
	rm -rf $(RESET_SRC)
	mkdir -p $(RESET_SRC)
	cp -r rtl tb $(RESET_SRC)/
	$(foreach patch,$(ECO_PATCHES) $(RESET_PATCHES),patch -p1 -s -d $(RESET_SRC) < $(patch) &&) true
	touch $@

# Continuous integration
# tests/ci_run.py starts each step once the steps that it needs have passed and enough of the CI_CORES cores are free,
# and gives each its own log in $(CI_BUILD)/logs. Ready steps start in the order of CI_STEPS, which puts the longest
# chains first. A failed step fails the target at the end, and the steps that need it do not run. A project check
# passes when every item that it fails stands open in signoff/pending.
CI_BUILD := build/ci
CI_JOBS ?= 8
CI_CORES ?= $(shell nproc)
LISTED := python3 checks/listed.py --pending signoff/pending --
CI_STEPS := views-tile final-top ci-flow ci-timing ci-layout-tile ci-bench-reset ci-bench-top ci-layout-top ci-targets \
    ci-early-tile ci-early-top equiv-tile equiv-top ci-bench-tile ci-bench-eco test-reset test-bad-reset \
    test-scan-restore test-bad-scan-restore test-restore-13 test-bad-restore-13 test-reset-tile test-bad-reset-tile \
    ci-model ci-units

# Steps that must pass before a step starts, as step:needed
# The tile's flow (views-tile) and the top's (final-top) run as steps of their own, so that the checks of each level
# start as soon as it is built. ci-flow then finds both made and goes on with the ECOs.
CI_NEEDS := final-top:views-tile ci-flow:final-top \
    ci-early-tile:views-tile ci-layout-tile:views-tile equiv-tile:views-tile \
    ci-early-top:final-top ci-layout-top:final-top equiv-top:final-top \
    ci-timing:ci-flow ci-targets:ci-timing

# Threads of each step, as step:threads
# The runner runs each step on that many cores of its own and passes the count as CI_JOBS, which the sign-off runs
# take as their cores. The tile's layout check takes 3, so that it starts beside the top's flow while both mutant runs
# go on.
CI_THREADS := views-tile:$(TOOL_THREADS) final-top:$(TOOL_THREADS) ci-flow:$(TOOL_THREADS) ci-timing:$(TOOL_THREADS) \
    ci-layout-tile:3 ci-layout-top:4 ci-early-tile:4 ci-early-top:4 \
    ci-bench-tile:4 ci-bench-top:4 ci-bench-eco:4 ci-bench-reset:4 \
    ci-targets:$(CHECK_THREADS) equiv-tile:$(EQUIV_THREADS) equiv-top:$(EQUIV_THREADS) \
    test-reset:$(RESET_TESTS_JOBS) test-bad-reset:$(RESET_TESTS_JOBS) \
    test-scan-restore:$(SCAN_RESTORE_JOBS) test-bad-scan-restore:$(SCAN_RESTORE_JOBS) \
    test-restore-13:$(RESET_TILE_JOBS) test-bad-restore-13:$(RESET_TILE_JOBS) \
    test-reset-tile:$(RESET_TILE_JOBS) test-bad-reset-tile:$(RESET_TILE_JOBS) \
    ci-model:1 ci-units:4

# Sources and file lists that several steps read
# They are made once before the steps start, and every step takes them as they are (make -o), because two steps
# that checked the same stamp at once could rewrite it and copy the sources again under a running simulation.
CI_SHARED = $(ECO_SRC)/applied $(RESET_SRC)/applied $(SCAN_RESTORE_BUILD)/files.f $(RESET_TILE_BUILD)/tile.f \
    $(RESET_TILE_BUILD)/top_13.f

.PHONY: ci $(CI_STEPS)
ci:
	$(MAKE) --no-print-directory $(CI_SHARED)
	python3 tests/ci_run.py --steps "$(CI_STEPS)" --needs "$(CI_NEEDS)" --threads "$(CI_THREADS)" --cores $(CI_CORES) \
	    --logs $(CI_BUILD)/logs $(addprefix --old ,$(CI_SHARED))

# Reference model and arithmetic units
ci-model:
	python3 -m pytest -q tests/test_model.py

ci-units:
	sh tests/unit/run_arith.sh

# Benches and mutants on the RTL
ci-bench-tile:
	signoff run signoff/bary_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_BUILD)/bench_tile

ci-bench-top:
	signoff run signoff/bary_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_BUILD)/bench_top

# Bench of release 1.1 on the patched RTL, and of release 1.3 with its mutants on its own; the tile views are not
# needed for the bench alone
ci-bench-eco: eco-src
	signoff run signoff/bary_top_eco_bench.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_BUILD)/bench_eco

ci-bench-reset: reset-src
	signoff run signoff/bary_top_reset_bench.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_BUILD)/bench_reset

# Both levels through the whole flow, the functional ECO of release 1.1 on the top, the test ECO of release 1.2 on
# that and the functional ECO of release 1.3 on that, and the released DEFs of releases 1.0 to 1.3 compared with the
# rebuilt ones
ci-flow:
	$(MAKE) --no-print-directory final-tile views-tile
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory scan-eco
	$(MAKE) --no-print-directory reset-eco
	$(MAKE) --no-print-directory check-released

# The timing ECO of release 1.4 on the rebuilt top of release 1.3, with the tile's views on sign-off's parasitics,
# and its except list
ci-timing:
	$(MAKE) --no-print-directory timing-eco
	$(MAKE) --no-print-directory check-frozen-list FROZEN_LIST=$(TIMING_TOP)/5_timing_changed.txt \
	    FROZEN_CONFIG=$(TIMING_CONFIG)

# Constraints on each placed level
ci-early-tile:
	signoff run signoff/bary_tile.toml --early $(TILE_BUILD)/3_place.def -j $(CI_JOBS) --out $(CI_BUILD)/early_tile

ci-early-top:
	signoff run signoff/bary_top.toml --early $(TOP_BUILD)/3_place.def -j $(CI_JOBS) --out $(CI_BUILD)/early_top

# Floorplan, pin, reservation, utilization and scan targets, the scan check on the test ECO of release 1.2 and its
# except list
ci-targets:
	$(LISTED) $(MAKE) --no-print-directory check-top
	$(LISTED) $(MAKE) --no-print-directory check-util
	$(LISTED) $(MAKE) --no-print-directory check-pins
	$(LISTED) $(MAKE) --no-print-directory check-m7
	$(LISTED) $(MAKE) --no-print-directory check-scan
	$(MAKE) --no-print-directory check-bad-scan-eco
	$(LISTED) $(MAKE) --no-print-directory check-scan CHECK_TOP_BUILD=$(SCAN_TOP) CHECK_BUILD=$(CI_BUILD)/checks_scan
	$(MAKE) --no-print-directory check-frozen-list FROZEN_LIST=$(SCAN_TOP)/5_scan_changed.txt FROZEN_CONFIG=$(SCAN_CONFIG)
	$(LISTED) $(MAKE) --no-print-directory check-scan CHECK_TOP_BUILD=$(RESET_TOP) CHECK_BUILD=$(CI_BUILD)/checks_reset
	$(MAKE) --no-print-directory check-frozen-list FROZEN_LIST=$(RESET_TOP)/5_reset_changed.txt FROZEN_CONFIG=$(RESET_CONFIG)
	$(MAKE) --no-print-directory check-bad-frozen-list check-bad-released

# Placement, grid, routing and timing of each routed level; misses must stand in signoff/pending
ci-layout-tile:
	signoff run signoff/bary_tile.toml --only placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions \
	    -j $(CI_JOBS) --out $(CI_BUILD)/layout_tile

ci-layout-top:
	signoff run signoff/bary_top.toml --only placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions \
	    -j $(CI_JOBS) --out $(CI_BUILD)/layout_top

# Proofs that the mutant survivors change no output, outside CI
.PHONY: proof-survivors
proof-survivors:
	python3 tests/formal/prove.py --build build/formal

# Sign-off of the tile and of the top that is handed off, from their sources
# The tile's run goes beside the builds of the released tops and the timing ECO of release 1.4, each with
# SIGNOFF_JOBS cores. The ECO's run starts once the tile's has passed, which its levels check reads. SIGNOFF_FLAGS
# goes to every run (such as --release) and SIGNOFF_TIMING_FLAGS to the ECO's alone (such as --record). The tops of
# releases 1.0 to 1.3 are rebuilt on the way, and their DEFs compared with the released ones; signoff-top,
# signoff-eco, signoff-scan and signoff-reset sign them off again, each in a run of its own.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_TIMING_FLAGS ?=
SIGNOFF_RESET_FLAGS ?=
SIGNOFF_SCAN_FLAGS ?=
SIGNOFF_ECO_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1
.PHONY: signoff signoff-tile signoff-build signoff-top signoff-eco signoff-scan signoff-reset signoff-timing \
    check-released check-bad-released
signoff:
	$(SIGNOFF_MAKE) final-tile views-tile views-signoff-tile
	$(MAKE) --no-print-directory -j2 signoff-tile signoff-build
	$(SIGNOFF_MAKE) signoff-timing

signoff-tile:
	signoff run signoff/bary_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-build:
	$(SIGNOFF_MAKE) final-top picture-top
	$(SIGNOFF_MAKE) eco
	$(SIGNOFF_MAKE) scan-eco
	$(SIGNOFF_MAKE) reset-eco picture-reset
	$(SIGNOFF_MAKE) check-released
	$(SIGNOFF_MAKE) timing-eco picture-timing

signoff-timing:
	$(SIGNOFF_MAKE) check-frozen-list FROZEN_LIST=$(TIMING_TOP)/5_timing_changed.txt FROZEN_CONFIG=$(TIMING_CONFIG)
	signoff run $(TIMING_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_TIMING_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF_MAKE) check-all-timing

# Sign-off of the tops of releases 1.0 to 1.3, after make signoff has built them
signoff-reset:
	$(SIGNOFF_MAKE) check-frozen-list FROZEN_LIST=$(RESET_TOP)/5_reset_changed.txt FROZEN_CONFIG=$(RESET_CONFIG)
	signoff run $(RESET_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_RESET_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF_MAKE) check-all-reset

signoff-scan: picture-scan
	$(SIGNOFF_MAKE) check-frozen-list FROZEN_LIST=$(SCAN_TOP)/5_scan_changed.txt FROZEN_CONFIG=$(SCAN_CONFIG)
	signoff run $(SCAN_CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_SCAN_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF_MAKE) check-all-scan

signoff-top:
	signoff run signoff/bary_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF_MAKE) check-all

signoff-eco:
	$(SIGNOFF_MAKE) check-frozen-list
	signoff run signoff/bary_top_eco.toml $(SIGNOFF_FLAGS) $(SIGNOFF_ECO_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF_MAKE) check-all-eco

# Released DEFs, rebuilt from the sources of their releases
RELEASED_DEFS := runs/released_defs.sha256
check-released:
	@sha256sum --check --strict $(RELEASED_DEFS) && echo "PASS released: the tile and the tops of releases 1.0 to 1.3 rebuild to their released DEFs" \
	    || { echo "FAIL released: a rebuilt DEF differs from its release"; exit 1; }

check-bad-released:
	@mkdir -p build/checks_bad
	sed '1s/^./0/; 1s/^00/01/' $(RELEASED_DEFS) > build/checks_bad/released_defs.sha256
	@if sha256sum --check --strict build/checks_bad/released_defs.sha256; then \
	    echo "FAIL bad-released: a wrong digest passed"; exit 1; \
	else echo "PASS bad-released: the check failed on a wrong digest as it must"; fi

# The project's checks on the ECO's layout of release 1.1, with its constraints and RTL
.PHONY: check-all-eco
check-all-eco: eco-src
	$(MAKE) --no-print-directory check-all CHECK_TOP_BUILD=$(ECO_BUILD)/bary_top CHECK_BUILD=build/checks_eco \
	    CHECK_TOP_CONFIG=signoff/bary_top_eco.toml \
	    CHECK_SDC_func="constraints/bary_top_func.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_SDC_shift="constraints/bary_top_shift.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_RTL="$(ECO_SRC)/rtl/bary_pkg.sv $(filter-out %/bary_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))"

# The project's checks on the functional ECO's layout of release 1.3, with the constraints of release 1.1 and its own
# RTL
.PHONY: check-all-reset
check-all-reset: reset-src
	$(MAKE) --no-print-directory check-all CHECK_TOP_BUILD=$(RESET_TOP) CHECK_BUILD=build/checks_reset \
	    CHECK_TOP_CONFIG=$(RESET_CONFIG) \
	    CHECK_SDC_func="constraints/bary_top_func.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_SDC_shift="constraints/bary_top_shift.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_RTL="$(RESET_RTL)"

# The project's checks on the test ECO's layout of release 1.2, with the constraints and RTL of release 1.1
.PHONY: check-all-scan
check-all-scan: eco-src
	$(MAKE) --no-print-directory check-all CHECK_TOP_BUILD=$(SCAN_TOP) CHECK_BUILD=build/checks_scan \
	    CHECK_TOP_CONFIG=$(SCAN_CONFIG) \
	    CHECK_SDC_func="constraints/bary_top_func.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_SDC_shift="constraints/bary_top_shift.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_RTL="$(ECO_SRC)/rtl/bary_pkg.sv $(filter-out %/bary_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))"

# The project's checks on the timing ECO's layout of release 1.4, with the RTL and constraints of release 1.3
.PHONY: check-all-timing
check-all-timing: reset-src
	$(MAKE) --no-print-directory check-all CHECK_TOP_BUILD=$(TIMING_TOP) CHECK_BUILD=build/checks_timing \
	    CHECK_TOP_CONFIG=$(TIMING_CONFIG) \
	    CHECK_SDC_func="constraints/bary_top_func.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_SDC_shift="constraints/bary_top_shift.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc" \
	    CHECK_RTL="$(RESET_RTL)"
