# Release 1.1: the tile enable register as a functional ECO on the signed-off top

include flow/bary_top/functional_eco.mk

ECO_TOP := $(ECO_BUILD)/bary_top
ECO_RESULTS := $(ECO_TOP)/orfs/results/asap7/bary_top/base
ECO_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LAYOUT = $(TOP_LAYOUT) WORK_HOME=$(abspath $(ECO_TOP))/orfs \
    TOP_ECO_PATCH=$(abspath $(ECO_TOP)/patch.tcl) TOP_ECO_SDC=$(abspath constraints/bary_top_eco.sdc)

.PHONY: eco eco-synth eco-patch eco-layout
eco: $(ECO_TOP)/6_final.odb
eco-synth: $(ECO_TOP)/synth.v
eco-patch: $(ECO_TOP)/patch.tcl
eco-layout: $(ECO_TOP)/5_eco.odb

# Synthesis of the patched RTL, as the top's synthesis with the tile and the SRAMs as black boxes
$(ECO_TOP)/synth.inputs: $(ECO_SRC)/applied FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) tools/synth_top.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.inputs
	@echo "eco-synth: synthesizing the patched bary_top"
	$(SYNTH_EXE) tools/synth_top.tcl $(ECO_TOP) $(ECO_SRC)/rtl $(TOP_TILE_SLOW_LIB) > $(ECO_TOP)/synth.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO_TOP)/reports/synth_results.rpt

# Cones of the changed registers, as a patch script for the signed-off database
ECO_CONES_OPTIONS := --neutral 'u_tile_enable.tile_enable*=1' --give-back
$(ECO_TOP)/patch.inputs: $(ECO_TOP)/synth.v $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$(ECO_TOP)/synth.v $(TOP_BUILD)/6_final.v $(TOP_TILE_LEF) $(TOP_FLOW)/eco_cones.py,eco cones $(ECO_CONES_OPTIONS))

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.inputs
	@echo "eco-patch: cones of the changed registers"
	python3 $(TOP_FLOW)/eco_cones.py --new $(ECO_TOP)/synth.v --layout $(TOP_BUILD)/6_final.v \
	    --lef "$(ECO_PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(ECO_PLATFORM_LEF)/fakeram_256x64.lef \
	    --lef $(TOP_TILE_LEF) --liberty "$(ECO_PLATFORM_LIB)/asap7sc7p5t_*_SS_nldm_2*.lib*" \
	    $(ECO_CONES_OPTIONS) --tcl $@ --report $(ECO_TOP)/patch.txt

# The patch on the signed-off database, placed, routed and repaired
$(ECO_TOP)/layout.inputs: $(ECO_TOP)/patch.tcl FORCE
	$(call stamp,$(ECO_TOP)/patch.tcl $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.sdc constraints/bary_top.sdc \
	    constraints/bary_top_eco.sdc $(TOP_SETTINGS) $(TOP_FLOW)/eco.mk $(TOP_FLOW)/functional_eco.mk $(TOP_FLOW)/functional_eco.tcl \
	    $(TOP_FLOW)/tile_margins.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB),$(LAYOUT_VERSION))

$(ECO_TOP)/5_eco.odb: $(ECO_TOP)/layout.inputs
	@echo "eco-layout: patch, placement, routing and repair on the signed-off top"
	@mkdir -p $(ECO_RESULTS)
	cp $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/functional_eco.tcl) RUN_LOG_NAME_STEM=5_6_functional_eco run
	cp $(ECO_RESULTS)/5_eco.sdc $(ECO_TOP)/5_eco.sdc
	cp $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/5_eco_changed.txt $(ECO_TOP)/

# Sign-off's parasitics of the repaired ECO, and threshold swaps on them
$(ECO_TOP)/5_eco.def: $(ECO_TOP)/5_eco.odb
	$(ECO_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/write_def.tcl) RUN_LOG_NAME_STEM=5_7_write_def run \
	    TOP_DEF_IN=5_eco.odb TOP_DEF_OUT=$(abspath $@)

$(ECO_TOP)/signoff_parasitics/report.json: $(ECO_TOP)/5_eco.def
	signoff run signoff/bary_top_eco.toml --only parasitics -D stage=5_eco -j $(CI_JOBS) --out $(@D)

$(ECO_TOP)/signoff_repair.inputs: $(ECO_TOP)/signoff_parasitics/report.json FORCE
	$(call stamp,$(ECO_TOP)/5_eco.odb $(ECO_TOP)/signoff_parasitics/parasitics/SS.spef $(ECO_TOP)/signoff_parasitics/parasitics/FF.spef \
	    $(TOP_FLOW)/signoff_repair.tcl $(TOP_FLOW)/functional_eco.mk constraints/bary_top_eco.sdc,$(LAYOUT_VERSION))

$(ECO_TOP)/5_eco_signoff.odb: $(ECO_TOP)/signoff_repair.inputs
	@echo "eco: threshold swaps on sign-off's parasitics"
	$(ECO_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/signoff_repair.tcl) RUN_LOG_NAME_STEM=5_8_signoff_repair run \
	    TOP_ECO_SIGNOFF_PARASITICS=$(abspath $(ECO_TOP)/signoff_parasitics/parasitics)
	cp $(ECO_RESULTS)/5_eco_signoff.sdc $(ECO_TOP)/5_eco_signoff.sdc
	cp $(ECO_RESULTS)/5_eco_signoff.odb $@

# Final database, DEF and GDS, as for the released top
$(ECO_TOP)/final.inputs: $(ECO_TOP)/5_eco_signoff.odb FORCE
	$(call stamp,$< $(ECO_TOP)/5_eco_signoff.sdc $(TOP_SETTINGS) $(TOP_FLOW)/write_def.tcl $(TOP_TILE_GDS),$(LAYOUT_VERSION))

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/final.inputs
	@echo "eco: final database, DEF and GDS"
	cp $(ECO_TOP)/5_eco_signoff.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_TOP)/5_eco_signoff.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_LAYOUT) do-finish do-gds
	$(ECO_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/write_def.tcl) RUN_LOG_NAME_STEM=6_2_write_def run \
	    TOP_DEF_IN=6_final.odb TOP_DEF_OUT=$(abspath $(ECO_TOP)/6_final.def)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
	    $(ECO_TOP)/
	cp $(ECO_RESULTS)/6_final.odb $@

# Equivalence of the ECO's final netlist with the patched RTL, as for the released top
ECO_RTL = $(ECO_SRC)/rtl/bary_pkg.sv $(filter-out %/bary_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: equiv-eco
$(EQUIV_BUILD)/eco/synth.inputs: $(ECO_SRC)/applied FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) tools/synth_top.tcl $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(EQUIV_BUILD)/eco/synth.v: $(EQUIV_BUILD)/eco/synth.inputs
	@echo "equiv-eco: synthesizing the patched bary_top with its stages"
	$(SYNTH_EXE) tools/synth_top.tcl $(@D) $(ECO_SRC)/rtl $(TOP_TILE_SLOW_LIB) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }

equiv-eco: $(EQUIV_BUILD)/eco/synth.v
	$(call equiv_check,eco,bary_top,$(ECO_TOP)/synth.v $(ECO_TOP)/6_final.v,$(ECO_TOP)/6_final.v,$(ECO_RTL), \
	    --blackbox bary_tile,$(EQUIV_LIBS),bary_tile/scan_in)

# Picture of the top's logic strip around the scheduler, with the ECO's cells in red
.PHONY: picture-eco
picture-eco: $(ECO_TOP)/bary_top_eco.png

$(ECO_TOP)/bary_top_eco.png: $(ECO_TOP)/6_final.odb $(TOP_FLOW)/picture_eco.py
	@echo "picture-eco: layout picture of the ECO"
	ECO_DEF=$(abspath $(ECO_TOP)/6_final.def) RELEASED_DEF=$(abspath $(TOP_BUILD)/6_final.def) \
	    TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) ECO_WINDOW="0 110 80 210" ECO_PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	    klayout -zz -r $(TOP_FLOW)/picture_eco.py > $(ECO_TOP)/picture.log 2>&1 || { tail -20 $(ECO_TOP)/picture.log; exit 1; }
