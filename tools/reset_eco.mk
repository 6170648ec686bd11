# Release 1.3: the reset fix, as a functional ECO on the released top of release 1.2

include flow/bary_top/reset_eco.mk

RESET_TOP := build/reset/bary_top
RESET_RESULTS := $(RESET_TOP)/orfs/results/asap7/bary_top/base
RESET_CONFIG := signoff/bary_top_reset.toml
RESET_LAYOUT = $(TOP_LAYOUT) WORK_HOME=$(abspath $(RESET_TOP))/orfs TOP_ECO_SDC=$(abspath constraints/bary_top_eco.sdc) \
    TOP_RESET_PATCH=$(abspath $(RESET_TOP)/patch.tcl)
RESET_RTL = $(RESET_SRC)/rtl/bary_pkg.sv $(filter-out %/bary_pkg.sv,$(wildcard $(RESET_SRC)/rtl/*.sv))

.PHONY: reset-eco reset-synth reset-patch reset-layout
reset-eco: $(RESET_TOP)/6_final.odb
reset-synth: $(RESET_TOP)/synth.v
reset-patch: $(RESET_TOP)/patch.tcl
reset-layout: $(RESET_TOP)/5_reset.odb

# Synthesis of the patched RTL, as the top's synthesis with the tile and the SRAMs as black boxes
$(RESET_TOP)/synth.inputs: $(RESET_SRC)/applied FORCE
	$(call stamp,$(wildcard $(RESET_SRC)/rtl/*.sv) tools/synth_top.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(RESET_TOP)/synth.v: $(RESET_TOP)/synth.inputs
	@echo "reset-synth: synthesizing the patched bary_top of release 1.3"
	$(SYNTH_EXE) tools/synth_top.tcl $(RESET_TOP) $(RESET_SRC)/rtl $(TOP_TILE_SLOW_LIB) > $(RESET_TOP)/synth.log 2>&1 \
	    || { tail -20 $(RESET_TOP)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(RESET_TOP)/reports/synth_results.rpt

# Cones of the changed registers, as a patch script for release 1.2's database
RESET_CONES_OPTIONS := --neutral 'u_tile_enable.fresh=1' --neutral 'tile_ring_reset_delay*=0' --give-back --prefix rst_
$(RESET_TOP)/patch.inputs: $(RESET_TOP)/synth.v $(SCAN_TOP)/6_final.odb FORCE
	$(call stamp,$(RESET_TOP)/synth.v $(SCAN_TOP)/6_final.v $(TOP_TILE_LEF) $(TOP_FLOW)/reset_cones.py,reset cones $(RESET_CONES_OPTIONS))

$(RESET_TOP)/patch.tcl: $(RESET_TOP)/patch.inputs
	@echo "reset-patch: cones of the changed registers"
	python3 $(TOP_FLOW)/reset_cones.py --new $(RESET_TOP)/synth.v --layout $(SCAN_TOP)/6_final.v \
	    --lef "$(ECO_PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(ECO_PLATFORM_LEF)/fakeram_256x64.lef \
	    --lef $(TOP_TILE_LEF) --liberty "$(ECO_PLATFORM_LIB)/asap7sc7p5t_*_SS_nldm_2*.lib*" \
	    $(RESET_CONES_OPTIONS) --tcl $@ --report $(RESET_TOP)/patch.txt

# The patch on release 1.2's database, with its flops on the chains, placed, routed and repaired
# The stage starts from an empty results folder, as the test ECO's does (run S8).
$(RESET_TOP)/layout.inputs: $(RESET_TOP)/patch.tcl FORCE
	$(call stamp,$(RESET_TOP)/patch.tcl $(SCAN_TOP)/6_final.odb $(SCAN_TOP)/6_final.sdc constraints/bary_top.sdc \
	    constraints/bary_top_eco.sdc $(TOP_SETTINGS) $(TOP_FLOW)/eco.mk $(TOP_FLOW)/reset_eco.mk $(TOP_FLOW)/reset_eco.tcl \
	    flow/common/scan_chains.tcl $(TOP_FLOW)/tile_margins.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_TILE_SLOW_LIB) \
	    $(TOP_TILE_FAST_LIB),$(LAYOUT_VERSION))

$(RESET_TOP)/5_reset.odb: $(RESET_TOP)/layout.inputs
	@echo "reset-layout: reset fix on release 1.2's top"
	rm -rf $(RESET_RESULTS)
	@mkdir -p $(RESET_RESULTS)
	cp $(SCAN_TOP)/6_final.odb $(SCAN_TOP)/6_final.sdc $(RESET_RESULTS)/
	$(RESET_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/reset_eco.tcl) RUN_LOG_NAME_STEM=5_6_reset_eco run
	cp $(RESET_RESULTS)/5_reset.sdc $(RESET_RESULTS)/5_reset_changed.txt $(RESET_TOP)/
	cp $(RESET_RESULTS)/5_reset.odb $@

# Final database, DEF and GDS, as for the released top
$(RESET_TOP)/final.inputs: $(RESET_TOP)/5_reset.odb FORCE
	$(call stamp,$< $(RESET_TOP)/5_reset.sdc $(TOP_SETTINGS) $(TOP_FLOW)/write_def.tcl $(TOP_TILE_GDS),$(LAYOUT_VERSION))

$(RESET_TOP)/6_final.odb: $(RESET_TOP)/final.inputs
	@echo "reset-eco: final database, DEF and GDS"
	cp $(RESET_TOP)/5_reset.odb $(RESET_RESULTS)/5_route.odb
	cp $(RESET_TOP)/5_reset.sdc $(RESET_RESULTS)/5_route.sdc
	$(RESET_LAYOUT) do-finish do-gds
	$(RESET_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/write_def.tcl) RUN_LOG_NAME_STEM=6_2_write_def run \
	    TOP_DEF_IN=6_final.odb TOP_DEF_OUT=$(abspath $(RESET_TOP)/6_final.def)
	cp $(RESET_RESULTS)/6_final.gds $(RESET_RESULTS)/6_final.sdc $(RESET_RESULTS)/6_final.v $(RESET_RESULTS)/6_final.spef \
	    $(RESET_TOP)/
	cp $(RESET_RESULTS)/6_final.odb $@

# Picture of the top's logic strip, with the reset fix's cells in red
.PHONY: picture-reset
picture-reset: $(RESET_TOP)/bary_top_reset.png

$(RESET_TOP)/bary_top_reset.png: $(RESET_TOP)/6_final.odb $(TOP_FLOW)/picture_eco.py
	@echo "picture-reset: layout picture of the reset fix"
	ECO_DEF=$(abspath $(RESET_TOP)/6_final.def) RELEASED_DEF=$(abspath $(SCAN_TOP)/6_final.def) ECO_MARK_REPLACED=1 \
	    TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) ECO_WINDOW="25 158 130 180" ECO_PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	    klayout -zz -r $(TOP_FLOW)/picture_eco.py > $(RESET_TOP)/picture.log 2>&1 || { tail -20 $(RESET_TOP)/picture.log; exit 1; }

# Equivalence of the final netlist with the patched RTL of release 1.3, in functional mode
.PHONY: equiv-reset
$(EQUIV_BUILD)/reset/synth.inputs: $(RESET_SRC)/applied FORCE
	$(call stamp,$(wildcard $(RESET_SRC)/rtl/*.sv) tools/synth_top.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(EQUIV_BUILD)/reset/synth.v: $(EQUIV_BUILD)/reset/synth.inputs
	@echo "equiv-reset: synthesizing the patched bary_top of release 1.3 with its stages"
	$(SYNTH_EXE) tools/synth_top.tcl $(@D) $(RESET_SRC)/rtl $(TOP_TILE_SLOW_LIB) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }

equiv-reset: $(EQUIV_BUILD)/reset/synth.v
	$(call equiv_check,reset,bary_top,$(RESET_TOP)/synth.v $(RESET_TOP)/6_final.v,$(RESET_TOP)/6_final.v,$(RESET_RTL), \
	    --blackbox bary_tile,$(EQUIV_LIBS),bary_tile/scan_in)

# Leakage of the top's cells at TT in releases 1.2 and 1.3
.PHONY: leakage-reset
leakage-reset:
	@$(foreach run,S12:$(SCAN_TOP) R5:$(RESET_TOP),\
	    TOP_LEAKAGE_NAME=$(word 1,$(subst :, ,$(run))) TOP_LEAKAGE_NETLIST=$(word 2,$(subst :, ,$(run)))/6_final.v \
	    TOP_TILE_TYPICAL_LIB=$(TOP_TILE_VIEWS)/bary_tile_tt.lib FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_EXE) -no_init -no_splash -threads 1 -exit $(TOP_FLOW)/leakage.tcl 2>&1 | grep -E '^leakage|Error' &&) true
