# Release 1.4: the top timed on sign-off's parasitics and the tile views written from them, as a timing ECO on the
# top of release 1.3

include flow/bary_top/timing_eco.mk

TIMING_TOP := build/timing/bary_top
TIMING_RESULTS := $(TIMING_TOP)/orfs/results/asap7/bary_top/base
TIMING_CONFIG := signoff/bary_top_timing.toml
TIMING_SDC := constraints/bary_top_func.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc
TIMING_TILE_SLOW_LIB := $(TILE_SIGNOFF_VIEWS)/bary_tile_ss.lib
TIMING_TILE_FAST_LIB := $(TILE_SIGNOFF_VIEWS)/bary_tile_ff.lib
TIMING_LAYOUT = $(TOP_LAYOUT) WORK_HOME=$(abspath $(TIMING_TOP))/orfs \
    TOP_TILE_SLOW_LIB=$(abspath $(TIMING_TILE_SLOW_LIB)) TOP_TILE_FAST_LIB=$(abspath $(TIMING_TILE_FAST_LIB))
TIMING_START_SPEF := $(RESET_TOP)/signoff_spef
TIMING_PICTURE_WINDOW := 396 322 428 337.77

.PHONY: timing-eco timing-layout
timing-eco: $(TIMING_TOP)/6_final.odb
timing-layout: $(TIMING_TOP)/5_timing.odb

# Swaps on release 1.3's database, timed on sign-off's parasitics of it
$(TIMING_TOP)/layout.inputs: $(RESET_TOP)/6_final.odb $(TIMING_TILE_SLOW_LIB) FORCE
	$(MAKE) --no-print-directory spef-top CHECK_TOP_BUILD=$(RESET_TOP) CHECK_TOP_CONFIG=$(RESET_CONFIG)
	$(call stamp,$(RESET_TOP)/6_final.odb $(TIMING_START_SPEF)/parasitics/SS.spef $(TIMING_START_SPEF)/parasitics/FF.spef \
	    $(TIMING_SDC) $(TOP_SETTINGS) $(TOP_FLOW)/timing_eco.mk $(TOP_FLOW)/timing_eco.tcl $(TIMING_TILE_SLOW_LIB) \
	    $(TIMING_TILE_FAST_LIB),$(LAYOUT_VERSION))

$(TIMING_TOP)/5_timing.odb: $(TIMING_TOP)/layout.inputs
	@echo "timing-layout: threshold swaps on release 1.3's top"
	rm -rf $(TIMING_RESULTS)
	@mkdir -p $(TIMING_RESULTS)
	cp $(RESET_TOP)/6_final.odb $(TIMING_RESULTS)/
	cat $(TIMING_SDC) > $(TIMING_RESULTS)/6_final.sdc
	$(TIMING_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing_eco.tcl) RUN_LOG_NAME_STEM=5_6_timing_eco run \
	    TOP_TIMING_PARASITICS=$(abspath $(TIMING_START_SPEF))/parasitics
	cp $(TIMING_RESULTS)/5_timing.sdc $(TIMING_RESULTS)/5_timing_changed.txt $(TIMING_RESULTS)/5_timing_swaps.txt \
	    $(TIMING_TOP)/
	cp $(TIMING_RESULTS)/5_timing.odb $@

# Final database, DEF and GDS, as for the released top
$(TIMING_TOP)/final.inputs: $(TIMING_TOP)/5_timing.odb FORCE
	$(call stamp,$< $(TIMING_TOP)/5_timing.sdc $(TOP_SETTINGS) $(TOP_FLOW)/write_def.tcl $(TOP_TILE_GDS),$(LAYOUT_VERSION))

$(TIMING_TOP)/6_final.odb: $(TIMING_TOP)/final.inputs
	@echo "timing-eco: final database, DEF and GDS"
	cp $(TIMING_TOP)/5_timing.odb $(TIMING_RESULTS)/5_route.odb
	cp $(TIMING_TOP)/5_timing.sdc $(TIMING_RESULTS)/5_route.sdc
	$(TIMING_LAYOUT) do-finish do-gds
	$(TIMING_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/write_def.tcl) RUN_LOG_NAME_STEM=6_2_write_def run \
	    TOP_DEF_IN=6_final.odb TOP_DEF_OUT=$(abspath $(TIMING_TOP)/6_final.def)
	cp $(TIMING_RESULTS)/6_final.gds $(TIMING_RESULTS)/6_final.sdc $(TIMING_RESULTS)/6_final.v $(TIMING_RESULTS)/6_final.spef \
	    $(TIMING_TOP)/
	cp $(TIMING_RESULTS)/6_final.odb $@

# Picture of the top's east edge, where the swapped buffers of the result ready ports stand, with them in red
.PHONY: picture-timing
picture-timing: $(TIMING_TOP)/bary_top_timing.png

$(TIMING_TOP)/bary_top_timing.png: $(TIMING_TOP)/6_final.odb $(TOP_FLOW)/picture_eco.py
	@echo "picture-timing: layout picture of the timing ECO"
	ECO_DEF=$(abspath $(TIMING_TOP)/6_final.def) RELEASED_DEF=$(abspath $(RESET_TOP)/6_final.def) ECO_MARK_SWAPPED=1 \
	    TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) ECO_WINDOW="$(TIMING_PICTURE_WINDOW)" ECO_PICTURE=$(abspath $@) \
	    FLOW_HOME=$(FLOW_HOME) klayout -zz -r $(TOP_FLOW)/picture_eco.py > $(TIMING_TOP)/picture.log 2>&1 \
	    || { tail -20 $(TIMING_TOP)/picture.log; exit 1; }

# Equivalence of the final netlist with the RTL of release 1.3, in functional mode
.PHONY: equiv-timing
equiv-timing: $(EQUIV_BUILD)/reset/synth.v
	$(call equiv_check,timing,bary_top,$(RESET_TOP)/synth.v $(TIMING_TOP)/6_final.v,$(TIMING_TOP)/6_final.v,$(RESET_RTL), \
	    --blackbox bary_tile,$(EQUIV_LIBS),bary_tile/scan_in)
