# Top flow: synthesis and layout of bary_top

TOP_BUILD := build/bary_top
TOP_FLOW := flow/bary_top
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/bary_top/base
TOP_RTL_DIR ?= rtl
TOP_RTL = $(wildcard $(TOP_RTL_DIR)/*.sv)
TOP_SETTINGS := $(TOP_FLOW)/config.mk $(TOP_FLOW)/layer_rc.tcl flow/bary_tile/layer_rc.tcl

# Tile views and GDS, as the tile's flow writes them; its view step writes the LEF and every Liberty file
TOP_TILE_VIEWS ?= build/bary_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/bary_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/bary_tile_ss.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/bary_tile_ff.lib
TOP_TILE_GDS ?= build/bary_tile/6_final.gds
TOP_TILE_DEF ?= build/bary_tile/6_final.def

# Top synthesis, with the tile and the SRAMs as black boxes
TOP_SYNTH = $(SYNTH_EXE) tools/synth_top.tcl $(TOP_BUILD) $(TOP_RTL_DIR) $(TOP_TILE_SLOW_LIB)

# Top layout: OpenROAD-flow-scripts on the place-and-route tool, one make target a step
TOP_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
    WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
    TOP_BUILD=$(abspath $(TOP_BUILD)) \
    TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
    TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
    TOP_TILE_SLOW_LIB=$(if $(TOP_TILE_SLOW_LIB),$(abspath $(TOP_TILE_SLOW_LIB))) \
    TOP_TILE_FAST_LIB=$(if $(TOP_TILE_FAST_LIB),$(abspath $(TOP_TILE_FAST_LIB))) \
    OPENROAD_EXE=$(LAYOUT_EXE) \
    NUM_CORES=$(TOOL_THREADS)
TOP_LAYOUT_SCRIPT = $(TOP_LAYOUT) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) run

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top picture-top check-top clean-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.def
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
eco-top: $(TOP_BUILD)/5_eco.odb
final-top: $(TOP_BUILD)/6_final.odb
picture-top: $(TOP_BUILD)/bary_top.png
TOP_CHECKED ?= $(TOP_BUILD)/3_place.def
check-top: $(TOP_CHECKED)
	python3 $(TOP_FLOW)/check_floorplan.py --def $< --geometry $(TOP_BUILD)/floorplan/geometry.tcl \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(TOP_TILE_LEF) \
	    --lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"

# Synthesis
$(TOP_BUILD)/synth.inputs: $(TOP_TILE_LEF) FORCE
	$(call stamp,$(TOP_RTL) tools/synth_top.tcl constraints/bary_top.sdc $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	@echo "synth-top: synthesizing bary_top"
	$(TOP_SYNTH) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/reports/synth_results.rpt

# Outline, macros, pins, scan flops and power grid
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v FORCE
	$(call stamp,$< constraints/bary_top.sdc $(TOP_SETTINGS) $(TOP_FLOW)/floorplan.mk $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_joins.tcl $(TOP_TILE_LEF) flow/bary_tile/scan_insert.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@echo "floorplan-top: outline, macros, pins, scan flops and power grid"
	@mkdir -p $(TOP_BUILD)/floorplan
	python3 $(TOP_FLOW)/floorplan.py --netlist $(TOP_BUILD)/synth.v --tile-lef $(TOP_TILE_LEF) \
	    --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	    --cell-lefs "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	    --tile-m5-straps $(shell sed -n 's/^export TILE_M5_STRAPS = //p' flow/bary_tile/floorplan.mk) \
	    --tcl $(TOP_BUILD)/floorplan/geometry.tcl --make $(TOP_BUILD)/floorplan/geometry.mk
	$(TOP_LAYOUT) do-yosys do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement at the core period, and its DEF for the floorplan check and early sign-off
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/2_floorplan.sdc $(TOP_SETTINGS) $(TOP_FLOW)/place.mk $(TOP_FLOW)/scan_stitch.tcl \
	    flow/common/scan_chains.tcl flow/bary_tile/scan_enable.tcl $(TOP_FLOW)/write_def.tcl,$(LAYOUT_VERSION))

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/place.inputs
	@echo "place-top: placement at the core period"
	cp $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.sdc $(TOP_RESULTS)/
	$(TOP_LAYOUT) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call TOP_LAYOUT_SCRIPT,$(abspath $(TOP_FLOW)/write_def.tcl),3_7_write_def) \
	    TOP_DEF_IN=3_place.odb TOP_DEF_OUT=$(abspath $@)
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place.odb

# Clock trees, balance and repair
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/3_place.def FORCE
	$(call stamp,$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.sdc constraints/bary_top.sdc $(TOP_SETTINGS) \
	    $(TOP_FLOW)/cts.mk $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/tile_margins.tcl $(TOP_FLOW)/eco.mk \
	    $(TOP_FLOW)/clock_arrival.tcl \
	    $(TOP_TILE_FAST_LIB),$(LAYOUT_VERSION))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.inputs
	@echo "cts-top: clock trees, balance and timing repair"
	cp $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.sdc $(TOP_RESULTS)/
	$(TOP_LAYOUT) do-cts
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/4_cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

# Global and detailed routing
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/4_cts.sdc $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.inputs
	@echo "route-top: global and detailed routing"
	cp $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.sdc $(TOP_RESULTS)/
	$(TOP_LAYOUT) do-route
	$(call TOP_LAYOUT_SCRIPT,$(abspath $(TOP_FLOW)/write_def.tcl),5_4_write_def) \
	    TOP_DEF_IN=5_route.odb TOP_DEF_OUT=$(abspath $(TOP_BUILD)/5_route.def)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Clock balance and timing repair on the extracted routed design
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/5_route.sdc constraints/bary_top.sdc $(TOP_SETTINGS) $(TOP_FLOW)/eco.mk \
	    $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/tile_margins.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB),$(LAYOUT_VERSION))

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.inputs
	@echo "eco-top: clock balance and timing repair on the extracted routed design"
	cp $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.sdc $(TOP_RESULTS)/
	$(call TOP_LAYOUT_SCRIPT,$(abspath $(TOP_FLOW)/eco.tcl),5_5_eco)
	cp $(TOP_RESULTS)/5_eco.sdc $(TOP_BUILD)/5_eco.sdc
	cp $(TOP_RESULTS)/5_eco.odb $@

# Final database, GDS with the tile's, and reports
# The flow's final step takes the ECO's database under the routed stage's name. It writes its DEF after taking the
# routing blockages out, so the DEF of the M7 reservation is written again from the final database, which keeps
# them. The GDS is streamed from the flow's own DEF, since a blockage has no shape in it.
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/5_eco.odb FORCE
	$(call stamp,$< $(TOP_BUILD)/5_eco.sdc $(TOP_SETTINGS) $(TOP_FLOW)/write_def.tcl $(TOP_TILE_GDS),$(LAYOUT_VERSION))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.inputs
	@echo "final-top: final database, DEF and GDS"
	cp $(TOP_BUILD)/5_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/5_eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_LAYOUT) do-finish do-gds
	$(call TOP_LAYOUT_SCRIPT,$(abspath $(TOP_FLOW)/write_def.tcl),6_2_write_def) \
	    TOP_DEF_IN=6_final.odb TOP_DEF_OUT=$(abspath $(TOP_BUILD)/6_final.def)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	    $(TOP_BUILD)/
	cp $(TOP_RESULTS)/6_final.odb $@

# Layout picture of the whole top from the final DEF, with the routed tile in every tile instance
$(TOP_BUILD)/picture.inputs: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_final.def $(TOP_FLOW)/picture.py $(TOP_TILE_LEF) $(TOP_TILE_DEF),$(shell klayout -v 2>&1))

$(TOP_BUILD)/bary_top.png: $(TOP_BUILD)/picture.inputs
	@echo "picture-top: layout picture"
	TOP_DEF=$(abspath $(TOP_BUILD)/6_final.def) TOP_PICTURE=$(abspath $@) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	    TOP_TILE_DEF=$(abspath $(TOP_TILE_DEF)) FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(TOP_FLOW)/picture.py \
	    > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP_BUILD)
