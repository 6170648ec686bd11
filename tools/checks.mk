# Project checks: the targets that the sign-off command doesn't measure

FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS := 4
CHECK_BUILD := build/checks
CHECK_LAYOUT_EXE ?= /usr/local/bin/laypnr
CHECK_SIM_EXE ?= poppy
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_TILE_BUILD ?= build/bary_tile
CHECK_TOP_BUILD ?= build/bary_top
CHECK_ECO_TOP_BUILD ?= build/eco/bary_top

# Views and models read by the checks
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef
CHECK_SRAM_LEF := $(CHECK_PLATFORM)/lef/fakeram_256x64.lef
CHECK_TILE_LEF ?= $(CHECK_TILE_BUILD)/views/bary_tile.lef
CHECK_SRAM_MODEL := tb/models/fakeram_256x64.sv
CHECK_GATE_MODEL := $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_RTL = rtl/bary_pkg.sv $(filter-out rtl/bary_pkg.sv,$(wildcard rtl/*.sv))

# Sign-off constraints of each mode, in the order in which they are read
CHECK_SDC_func := constraints/bary_top_func.sdc constraints/bary_top.sdc
CHECK_SDC_shift := constraints/bary_top_shift.sdc constraints/bary_top.sdc
CHECK_TILE_SDC := constraints/bary_tile.sdc

# The latest stage of a level with a database, and its DEF: the flow's own, or one written from the database
check_stage = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(if $(wildcard $(1)/$(stage).def $(1)/$(stage).odb),$(stage))) 6_final)
check_def = $(if $(wildcard $(1)/$(2).def),$(1)/$(2).def,$(if $(wildcard $(1)/$(2).odb),$(CHECK_BUILD)/$(notdir $(1))/$(2).def,$(1)/$(2).def))
CHECK_TILE_STAGE := $(call check_stage,$(CHECK_TILE_BUILD))
CHECK_TOP_STAGE := $(call check_stage,$(CHECK_TOP_BUILD))
CHECK_TILE_DEF ?= $(call check_def,$(CHECK_TILE_BUILD),$(CHECK_TILE_STAGE))
CHECK_TOP_DEF ?= $(call check_def,$(CHECK_TOP_BUILD),$(CHECK_TOP_STAGE))
CHECK_WRITTEN_DEFS := $(filter $(CHECK_BUILD)/%,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF))

# Netlists and parasitics: the final ones, or a netlist of the latest DEF with parasitics estimated from placement
check_final = $(and $(wildcard $(1)/6_final.v),$(wildcard $(1)/6_final.spef))
CHECK_TILE_NETLIST := $(if $(call check_final,$(CHECK_TILE_BUILD)),$(CHECK_TILE_BUILD)/6_final.v,$(CHECK_BUILD)/bary_tile/netlist.v)
CHECK_TILE_SPEF := $(if $(call check_final,$(CHECK_TILE_BUILD)),$(CHECK_TILE_BUILD)/6_final.spef,$(CHECK_BUILD)/bary_tile/netlist.spef)
CHECK_TOP_NETLIST := $(if $(call check_final,$(CHECK_TOP_BUILD)),$(CHECK_TOP_BUILD)/6_final.v,$(CHECK_BUILD)/bary_top/netlist.v)
CHECK_TOP_SPEF := $(if $(call check_final,$(CHECK_TOP_BUILD)),$(CHECK_TOP_BUILD)/6_final.spef,$(CHECK_BUILD)/bary_top/netlist.spef)

# Flat timing of a routed level reads sign-off's netlist and parasitics, from a run of its own beside the level's
# build, and one that is only placed reads the estimate above. The flow's own extraction is not read, since it
# differs from sign-off's (runs/ holds the comparison).
CHECK_TOP_CONFIG ?= signoff/bary_top.toml
CHECK_TILE_CONFIG := signoff/bary_tile.toml
CHECK_TILE_SIGNOFF ?= $(CHECK_TILE_BUILD)/signoff_spef
CHECK_TOP_SIGNOFF ?= $(CHECK_TOP_BUILD)/signoff_spef
# CHECK_FLAT_FLOW = 1 reads the flow's final netlists and SPEF instead, for comparison alone.
CHECK_FLAT_FLOW ?=
check_routed = $(if $(CHECK_FLAT_FLOW),,$(wildcard $(1)/6_final.def))
CHECK_FLAT_TILE_NETLIST := $(if $(call check_routed,$(CHECK_TILE_BUILD)),$(CHECK_TILE_SIGNOFF)/layout/final.v,$(CHECK_TILE_NETLIST))
CHECK_FLAT_TOP_NETLIST := $(if $(call check_routed,$(CHECK_TOP_BUILD)),$(CHECK_TOP_SIGNOFF)/layout/final.v,$(CHECK_TOP_NETLIST))
check_flat_spef = $(if $(call check_routed,$(1)),$(2)/parasitics/CORNER.spef,$(3))
CHECK_FLAT_TILE_SPEF := $(call check_flat_spef,$(CHECK_TILE_BUILD),$(CHECK_TILE_SIGNOFF),$(CHECK_TILE_SPEF))
CHECK_FLAT_TOP_SPEF := $(call check_flat_spef,$(CHECK_TOP_BUILD),$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_SPEF))
check_parasitics = $(if $(call check_routed,$(1)),extracted by sign-off from $(2),$(if $(call check_final,$(1)),extracted by \
    the flow from $(2) (comparison alone),estimated from the placement in $(2)))
CHECK_TILE_PARASITICS := $(call check_parasitics,$(CHECK_TILE_BUILD),$(CHECK_TILE_DEF))
CHECK_TOP_PARASITICS := $(call check_parasitics,$(CHECK_TOP_BUILD),$(CHECK_TOP_DEF))
CHECK_FLAT_SOURCES := $(if $(call check_routed,$(CHECK_TILE_BUILD)),$(CHECK_TILE_SIGNOFF)/report.json) \
    $(if $(call check_routed,$(CHECK_TOP_BUILD)),$(CHECK_TOP_SIGNOFF)/report.json)

CHECK_LAYOUT = $(CHECK_LAYOUT_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD = openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_SIM = $(CHECK_SIM_EXE) sim --threads $(CHECK_THREADS)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-all check-cellmix check-util check-pins check-m7 check-flat check-scan check-reset
.PHONY: check-bad-all check-bad-cellmix check-bad-util check-bad-pins check-bad-m7 check-bad-flat check-bad-scan \
    check-bad-reset check-bad-scan-eco check-netlists

# Every check, each run even when an earlier one fails
check-all:
	@failed=""; \
	for target in check-cellmix check-util check-pins check-m7 check-flat check-scan check-reset; do \
	    $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-all:$$failed"; exit 1; fi; \
	echo "PASS check-all: every project check passed"

# DEF of a database that the flow keeps only as .odb
$(CHECK_BUILD)/bary_tile/%.def: $(CHECK_TILE_BUILD)/%.odb
	CHECK_ODB=$< CHECK_DEF=$@ $(CHECK_LAYOUT) checks/odb_to_def.tcl

$(CHECK_BUILD)/bary_top/%.def: $(CHECK_TOP_BUILD)/%.odb
	CHECK_ODB=$< CHECK_DEF=$@ $(CHECK_LAYOUT) checks/odb_to_def.tcl

# Cell mix of both levels
check-cellmix: $(CHECK_WRITTEN_DEFS)
	@status=0; \
	python3 checks/cell_mix.py --def $(CHECK_TILE_DEF) --name cellmix-bary_tile || status=1; \
	python3 checks/cell_mix.py --def $(CHECK_TOP_DEF) --name cellmix-bary_top || status=1; \
	exit $$status

# Utilization of the tile core and the top region
check-util: $(CHECK_WRITTEN_DEFS)
	@status=0; \
	python3 checks/utilization.py --def $(CHECK_TILE_DEF) --level tile --name util-bary_tile || status=1; \
	python3 checks/utilization.py --def $(CHECK_TOP_DEF) --level top --name util-bary_top \
	    --lef "$(CHECK_CELL_LEFS)" --lef $(CHECK_SRAM_LEF) --lef $(CHECK_TILE_LEF) || status=1; \
	exit $$status

# Tile-to-tile pins and channels
check-pins: $(CHECK_WRITTEN_DEFS)
	python3 checks/tile_pins.py --def $(CHECK_TOP_DEF) --tile-lef $(CHECK_TILE_LEF) --name pins-bary_top

# M7 reservation
check-m7: $(CHECK_WRITTEN_DEFS)
	python3 checks/m7_reservation.py --def $(CHECK_TOP_DEF) --name m7-bary_top

# Netlists of the latest DEFs, where no final netlist exists yet
check-netlists: $(CHECK_WRITTEN_DEFS)
	@if [ "$(CHECK_TILE_NETLIST)" = "$(CHECK_BUILD)/bary_tile/netlist.v" ]; then \
	    CHECK_DEF=$(CHECK_TILE_DEF) CHECK_MACRO_LEFS="" CHECK_STEM=$(CHECK_BUILD)/bary_tile/netlist \
	    $(CHECK_OPENROAD) checks/def_netlist.tcl > $(CHECK_BUILD)/tile_netlist.log 2>&1 \
	    || { grep -E '^(FAIL|\[ERROR)' $(CHECK_BUILD)/tile_netlist.log; exit 1; }; \
	    echo "check-netlists: tile netlist written from $(CHECK_TILE_DEF)"; \
	fi
	@if [ "$(CHECK_TOP_NETLIST)" = "$(CHECK_BUILD)/bary_top/netlist.v" ]; then \
	    CHECK_DEF=$(CHECK_TOP_DEF) CHECK_MACRO_LEFS="$(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)" \
	    CHECK_STEM=$(CHECK_BUILD)/bary_top/netlist \
	    $(CHECK_OPENROAD) checks/def_netlist.tcl > $(CHECK_BUILD)/top_netlist.log 2>&1 \
	    || { grep -E '^(FAIL|\[ERROR)' $(CHECK_BUILD)/top_netlist.log; exit 1; }; \
	    echo "check-netlists: top netlist written from $(CHECK_TOP_DEF)"; \
	fi

# Sign-off's parasitics of a routed level, in a run of its own
.PHONY: spef-tile spef-top
spef-tile: $(CHECK_TILE_SIGNOFF)/report.json
spef-top: $(CHECK_TOP_SIGNOFF)/report.json

$(CHECK_TILE_SIGNOFF).inputs: FORCE
	$(call stamp,$(CHECK_TILE_DEF) $(CHECK_TILE_CONFIG),parasitics)

$(CHECK_TILE_SIGNOFF)/report.json: $(CHECK_TILE_SIGNOFF).inputs
	@echo "check-flat: sign-off's parasitics of $(CHECK_TILE_DEF)"
	signoff run $(CHECK_TILE_CONFIG) --only parasitics -j $(CHECK_THREADS) --out $(@D)

$(CHECK_TOP_SIGNOFF).inputs: FORCE
	$(call stamp,$(CHECK_TOP_DEF) $(CHECK_TOP_CONFIG),parasitics)

$(CHECK_TOP_SIGNOFF)/report.json: $(CHECK_TOP_SIGNOFF).inputs
	@echo "check-flat: sign-off's parasitics of $(CHECK_TOP_DEF)"
	signoff run $(CHECK_TOP_CONFIG) --only parasitics -j $(CHECK_THREADS) --out $(@D)

# Flat timing in both modes at every corner that sign-off times, one session each
check-flat: check-netlists $(CHECK_FLAT_SOURCES)
	@mkdir -p $(CHECK_BUILD)/flat
	@status=0; \
	if [ -n "$(call check_routed,$(CHECK_TILE_BUILD))" ]; then \
	    python3 checks/spef_source.py --signoff $(CHECK_TILE_SIGNOFF) --def $(CHECK_TILE_DEF) --name flat-source-bary_tile \
	    || status=1; \
	fi; \
	if [ -n "$(call check_routed,$(CHECK_TOP_BUILD))" ]; then \
	    python3 checks/spef_source.py --signoff $(CHECK_TOP_SIGNOFF) --def $(CHECK_TOP_DEF) --name flat-source-bary_top \
	    || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "FAIL check-flat: the parasitics are not sign-off's of the DEFs timed"; exit 1; fi; \
	for mode in func shift; do \
	    for corner in ss tt ff; do \
	        sdc="$(CHECK_SDC_func)"; [ $$mode = shift ] && sdc="$(CHECK_SDC_shift)"; \
	        tag=$$(echo $$corner | tr a-z A-Z); \
	        CHECK_NAME=flat-$$mode-$$corner CHECK_CORNER=$$corner CHECK_SDC="$$sdc" CHECK_TILE_SDC=$(CHECK_TILE_SDC) \
	        CHECK_OUT=$(CHECK_BUILD)/flat \
	        CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) CHECK_TOP_SPEF=$(subst CORNER,$$tag,$(CHECK_FLAT_TOP_SPEF)) \
	        CHECK_TILE_NETLIST=$(CHECK_FLAT_TILE_NETLIST) CHECK_TILE_SPEF=$(subst CORNER,$$tag,$(CHECK_FLAT_TILE_SPEF)) \
	        CHECK_TOP_PARASITICS="$(CHECK_TOP_PARASITICS)" CHECK_TILE_PARASITICS="$(CHECK_TILE_PARASITICS)" \
	        $(CHECK_LAYOUT) checks/flat_timing.tcl > $(CHECK_BUILD)/flat/flat-$$mode-$$corner.log 2>&1; \
	        result=$$?; \
	        grep -E '^(flat-|PASS|FAIL)' $(CHECK_BUILD)/flat/flat-$$mode-$$corner.log; \
	        if [ $$result -ne 0 ]; then \
	            status=1; \
	            grep -q '^FAIL' $(CHECK_BUILD)/flat/flat-$$mode-$$corner.log || \
	                echo "FAIL flat-$$mode-$$corner: the timer stopped, see $(CHECK_BUILD)/flat/flat-$$mode-$$corner.log"; \
	        fi; \
	    done; \
	done; \
	exit $$status

# Scan shift through every chain of the tile, and of the top with its tiles
check-scan: check-netlists
	@status=0; \
	python3 checks/scan_chains.py --netlist $(CHECK_TILE_NETLIST) --top bary_tile --chains 9 \
	    --out $(abspath $(CHECK_BUILD))/scan_tile --name scan-bary_tile \
	    && $(CHECK_SIM) -f $(CHECK_BUILD)/scan_tile/files.f --top scan_tb --cache $(CHECK_BUILD)/scan_tile/cache \
	    || status=1; \
	python3 checks/scan_chains.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	    --model $(CHECK_SRAM_MODEL) --top bary_top --chains 18 --out $(abspath $(CHECK_BUILD))/scan_top \
	    --name scan-bary_top \
	    && $(CHECK_SIM) -f $(CHECK_BUILD)/scan_top/files.f --top scan_tb --cache $(CHECK_BUILD)/scan_top/cache \
	    || status=1; \
	exit $$status

# Four-state reset of the top's RTL
check-reset:
	@mkdir -p $(CHECK_BUILD)/reset
	$(CHECK_SIM) $(CHECK_RTL) $(CHECK_SRAM_MODEL) -v $(CHECK_GATE_MODEL) checks/reset_x_tb.sv --top reset_x_tb \
	    --cache $(CHECK_BUILD)/reset/cache

# ECO stage's list of changed cells against the committed except list, release 1.1 by default
FROZEN_LIST ?= build/eco/bary_top/5_eco_changed.txt
FROZEN_CONFIG ?= signoff/bary_top_eco.toml
.PHONY: check-frozen-list check-bad-frozen-list
check-frozen-list:
	python3 checks/frozen_list.py --list $(FROZEN_LIST) --config $(FROZEN_CONFIG) \
	    --name frozen-$(basename $(notdir $(FROZEN_CONFIG)))

# Damaged inputs: each check must fail on its copy, with the failure that the damage causes
CHECK_DAMAGED := $(CHECK_BUILD)/damaged
comma := ,

# Run a check on a damaged copy: $(1) name, $(2) text that its output must hold, $(3) command
define check_must_fail
	@echo "$(1): running the check on a damaged copy, which must fail"
	@if $(3) > $(CHECK_DAMAGED)/$(1).log 2>&1; then \
	    tail -5 $(CHECK_DAMAGED)/$(1).log; echo "FAIL $(1): the check passed a damaged input"; exit 1; fi
	@if ! grep -q '^FAIL' $(CHECK_DAMAGED)/$(1).log || ! grep -qF -- '$(2)' $(CHECK_DAMAGED)/$(1).log; then \
	    tail -5 $(CHECK_DAMAGED)/$(1).log; echo "FAIL $(1): the check failed, but not with '$(2)'"; exit 1; fi
	@echo "PASS $(1): the check failed as it must: $$(grep '^FAIL' $(CHECK_DAMAGED)/$(1).log | tail -1)"
endef

check-bad-all:
	@failed=""; \
	for target in check-bad-cellmix check-bad-util check-bad-pins check-bad-m7 check-bad-flat check-bad-scan \
	    check-bad-reset check-bad-frozen-list; do \
	    $(CHECK_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-bad-all:$$failed"; exit 1; fi; \
	echo "PASS check-bad-all: every check failed on its damaged input"

check-bad-cellmix: $(CHECK_WRITTEN_DEFS)
	python3 checks/damage.py cellmix $(CHECK_TILE_DEF) $(CHECK_DAMAGED)/cellmix.def
	$(call check_must_fail,bad-cellmix,SLVT 100.0%,python3 checks/cell_mix.py --def $(CHECK_DAMAGED)/cellmix.def \
	    --name cellmix-damaged)

check-bad-util: $(CHECK_WRITTEN_DEFS)
	python3 checks/damage.py utilization $(CHECK_TILE_DEF) $(CHECK_DAMAGED)/utilization.def
	$(call check_must_fail,bad-util,FAIL util-damaged: utilization,python3 checks/utilization.py \
	    --def $(CHECK_DAMAGED)/utilization.def --level tile --name util-damaged)

check-bad-pins: $(CHECK_WRITTEN_DEFS)
	python3 checks/damage.py pins $(CHECK_TOP_DEF) $(CHECK_DAMAGED)/pins.def
	$(call check_must_fail,bad-pins,off the grid$(comma) first gen_tile[3].u_tile,python3 checks/tile_pins.py \
	    --def $(CHECK_DAMAGED)/pins.def --tile-lef $(CHECK_TILE_LEF) --name pins-damaged)
	@grep -q 'gen_tile\[11\].u_tile to gen_tile\[12\].u_tile is 14' $(CHECK_DAMAGED)/bad-pins.log \
	    || { echo "FAIL bad-pins: the widened channel was not reported"; exit 1; }

check-bad-m7: $(CHECK_WRITTEN_DEFS)
	python3 checks/damage.py m7 $(CHECK_TOP_DEF) $(CHECK_DAMAGED)/m7.def
	$(call check_must_fail,bad-m7,neither blocked nor off the router,python3 checks/m7_reservation.py \
	    --def $(CHECK_DAMAGED)/m7.def --name m7-damaged)

check-bad-flat: check-netlists $(CHECK_FLAT_SOURCES)
	python3 checks/damage.py late-clock $(CHECK_FLAT_TOP_NETLIST) $(CHECK_DAMAGED)/late_clock.v
	@mkdir -p $(CHECK_DAMAGED)/flat
	$(call check_must_fail,bad-flat,neighbour skew,env CHECK_NAME=flat-damaged CHECK_CORNER=ss \
	    CHECK_SDC="$(CHECK_SDC_func)" CHECK_TILE_SDC=$(CHECK_TILE_SDC) CHECK_OUT=$(CHECK_DAMAGED)/flat \
	    CHECK_TOP_NETLIST=$(CHECK_DAMAGED)/late_clock.v CHECK_TOP_SPEF=$(subst CORNER,SS,$(CHECK_FLAT_TOP_SPEF)) \
	    CHECK_TILE_NETLIST=$(CHECK_FLAT_TILE_NETLIST) CHECK_TILE_SPEF=$(subst CORNER,SS,$(CHECK_FLAT_TILE_SPEF)) \
	    CHECK_TOP_PARASITICS="$(CHECK_TOP_PARASITICS)" CHECK_TILE_PARASITICS="$(CHECK_TILE_PARASITICS)" \
	    $(CHECK_LAYOUT) checks/flat_timing.tcl)
	@if [ -n "$(call check_routed,$(CHECK_TOP_BUILD))" ]; then \
	    rm -rf $(CHECK_DAMAGED)/top_signoff && mkdir -p $(CHECK_DAMAGED)/top_signoff && \
	    ln -s $(abspath $(CHECK_TOP_SIGNOFF))/layout $(abspath $(CHECK_TOP_SIGNOFF))/parasitics $(CHECK_DAMAGED)/top_signoff/ && \
	    python3 checks/damage.py report-digest $(CHECK_TOP_SIGNOFF)/report.json $(CHECK_DAMAGED)/top_signoff/report.json; \
	fi
	$(if $(call check_routed,$(CHECK_TOP_BUILD)),$(call check_must_fail,bad-flat-source,extracted from another DEF,\
	    python3 checks/spef_source.py --signoff $(CHECK_DAMAGED)/top_signoff --def $(CHECK_TOP_DEF) --name flat-source-damaged))

check-bad-scan: check-netlists
	python3 checks/damage.py cut-scan-link $(CHECK_TILE_NETLIST) $(CHECK_DAMAGED)/scan_cut.v
	$(call check_must_fail,bad-scan-cut,the chain stops after,python3 checks/scan_chains.py \
	    --netlist $(CHECK_DAMAGED)/scan_cut.v --top bary_tile --chains 9 --out $(abspath $(CHECK_DAMAGED))/scan_cut \
	    --name scan-damaged)
	python3 checks/damage.py inverted-scan-link $(CHECK_TILE_NETLIST) $(CHECK_DAMAGED)/scan_inverted.v
	python3 checks/scan_chains.py --netlist $(CHECK_DAMAGED)/scan_inverted.v --top bary_tile --chains 9 \
	    --out $(abspath $(CHECK_DAMAGED))/scan_inverted --name scan-damaged
	$(call check_must_fail,bad-scan-inverted,first wrong probe,$(CHECK_SIM) \
	    -f $(CHECK_DAMAGED)/scan_inverted/files.f --top scan_tb --cache $(CHECK_DAMAGED)/scan_inverted/cache)

# Release 1.1's ECO netlist, whose plain flops are on no chain, run on its own after the ECO's build
check-bad-scan-eco:
	@mkdir -p $(CHECK_DAMAGED)
	$(call check_must_fail,bad-scan-eco,of bary_top on no chain: u_ring.awake,python3 checks/scan_chains.py \
	    --netlist $(CHECK_ECO_TOP_BUILD)/6_final.v --netlist $(CHECK_TILE_BUILD)/6_final.v --model $(CHECK_SRAM_MODEL) \
	    --top bary_top --chains 18 --out $(abspath $(CHECK_DAMAGED))/scan_eco --name scan-eco)
	@grep '^FAIL' $(CHECK_DAMAGED)/bad-scan-eco.log | grep -qF 'u_tile_enable.tile_enable[15]' \
	    || { echo "FAIL bad-scan-eco: the flops of u_tile_enable were not named"; exit 1; }

check-bad-reset:
	python3 checks/damage.py ring-reset rtl $(CHECK_DAMAGED)/rtl
	$(call check_must_fail,bad-reset,ring_out_valid,$(CHECK_SIM) $(patsubst rtl/%,$(CHECK_DAMAGED)/rtl/%,$(CHECK_RTL)) \
	    $(CHECK_SRAM_MODEL) -v $(CHECK_GATE_MODEL) checks/reset_x_tb.sv --top reset_x_tb \
	    --cache $(CHECK_DAMAGED)/reset_cache)

check-bad-frozen-list:
	python3 checks/damage.py frozen-list $(FROZEN_LIST) $(CHECK_DAMAGED)/frozen_list.txt
	$(call check_must_fail,bad-frozen-list,only in the build list: damage_added_cell,python3 checks/frozen_list.py \
	    --list $(CHECK_DAMAGED)/frozen_list.txt --config $(FROZEN_CONFIG) --name frozen-damaged)
