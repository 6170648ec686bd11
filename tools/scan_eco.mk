# Release 1.2: full scan for the tile enable register, as a test ECO on the released top of release 1.1

include flow/bary_top/scan_eco.mk

SCAN_TOP := build/scan/bary_top
SCAN_RESULTS := $(SCAN_TOP)/orfs/results/asap7/bary_top/base
SCAN_CONFIG := signoff/bary_top_scan.toml
SCAN_LAYOUT = $(TOP_LAYOUT) WORK_HOME=$(abspath $(SCAN_TOP))/orfs TOP_ECO_SDC=$(abspath constraints/bary_top_eco.sdc) \
    TOP_SCAN_RELEASED_DEF=$(abspath $(TOP_BUILD)/6_final.def)

.PHONY: scan-eco scan-layout
scan-eco: $(SCAN_TOP)/6_final.odb
scan-layout: $(SCAN_TOP)/5_scan.odb

# Scan flops, chain links and scan enable on the released top, placed, routed and repaired
# The stage starts from an empty results folder: with the files of an earlier run there, the router took another
# course on the same database and had not converged after 15 minutes (run S8).
$(SCAN_TOP)/layout.inputs: $(ECO_TOP)/6_final.odb FORCE
	$(call stamp,$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc \
	    $(TOP_SETTINGS) $(TOP_FLOW)/eco.mk $(TOP_FLOW)/scan_eco.mk $(TOP_FLOW)/scan_eco.tcl flow/common/scan_chains.tcl \
	    $(TOP_FLOW)/tile_margins.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB),$(LAYOUT_VERSION))

$(SCAN_TOP)/5_scan.odb: $(SCAN_TOP)/layout.inputs
	@echo "scan-layout: scan flops and chain links on the released top"
	rm -rf $(SCAN_RESULTS)
	@mkdir -p $(SCAN_RESULTS)
	cp $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.sdc $(SCAN_RESULTS)/
	$(SCAN_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/scan_eco.tcl) RUN_LOG_NAME_STEM=5_6_scan_eco run
	cp $(SCAN_RESULTS)/5_scan.sdc $(SCAN_RESULTS)/5_scan_changed.txt $(SCAN_RESULTS)/5_scan_cone.txt $(SCAN_TOP)/
	cp $(SCAN_RESULTS)/5_scan.odb $@

# Sign-off's parasitics of the routed ECO, and release 1.0's thresholds restored on them
$(SCAN_TOP)/5_scan.def: $(SCAN_TOP)/5_scan.odb
	$(SCAN_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/write_def.tcl) RUN_LOG_NAME_STEM=5_7_write_def run \
	    TOP_DEF_IN=5_scan.odb TOP_DEF_OUT=$(abspath $@)

$(SCAN_TOP)/signoff_parasitics/report.json: $(SCAN_TOP)/5_scan.def
	signoff run $(SCAN_CONFIG) --only parasitics -D stage=5_scan -j $(CI_JOBS) --out $(@D)

$(SCAN_TOP)/threshold.inputs: $(SCAN_TOP)/signoff_parasitics/report.json FORCE
	$(call stamp,$(SCAN_TOP)/5_scan.odb $(SCAN_TOP)/5_scan_cone.txt $(SCAN_TOP)/signoff_parasitics/parasitics/SS.spef \
	    $(SCAN_TOP)/signoff_parasitics/parasitics/FF.spef $(TOP_BUILD)/6_final.def $(TOP_FLOW)/threshold_restore.tcl \
	    $(TOP_FLOW)/scan_eco.mk constraints/bary_top_eco.sdc,$(LAYOUT_VERSION))

$(SCAN_TOP)/5_scan_signoff.odb: $(SCAN_TOP)/threshold.inputs
	@echo "scan-eco: release 1.0 thresholds restored on sign-off's parasitics"
	$(SCAN_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/threshold_restore.tcl) RUN_LOG_NAME_STEM=5_8_threshold_restore run \
	    TOP_SCAN_SIGNOFF_PARASITICS=$(abspath $(SCAN_TOP)/signoff_parasitics/parasitics) \
	    TOP_SCAN_CONE=$(abspath $(SCAN_TOP)/5_scan_cone.txt)
	cp $(SCAN_RESULTS)/5_scan_signoff.sdc $(SCAN_RESULTS)/5_scan_resized.txt $(SCAN_TOP)/
	cp $(SCAN_RESULTS)/5_scan_signoff.odb $@

# Final database, DEF and GDS, as for the released top
$(SCAN_TOP)/final.inputs: $(SCAN_TOP)/5_scan_signoff.odb FORCE
	$(call stamp,$< $(SCAN_TOP)/5_scan_signoff.sdc $(TOP_SETTINGS) $(TOP_FLOW)/write_def.tcl $(TOP_TILE_GDS),$(LAYOUT_VERSION))

$(SCAN_TOP)/6_final.odb: $(SCAN_TOP)/final.inputs
	@echo "scan-eco: final database, DEF and GDS"
	cp $(SCAN_TOP)/5_scan_signoff.odb $(SCAN_RESULTS)/5_route.odb
	cp $(SCAN_TOP)/5_scan_signoff.sdc $(SCAN_RESULTS)/5_route.sdc
	$(SCAN_LAYOUT) do-finish do-gds
	$(SCAN_LAYOUT) RUN_SCRIPT=$(abspath $(TOP_FLOW)/write_def.tcl) RUN_LOG_NAME_STEM=6_2_write_def run \
	    TOP_DEF_IN=6_final.odb TOP_DEF_OUT=$(abspath $(SCAN_TOP)/6_final.def)
	cp $(SCAN_RESULTS)/6_final.gds $(SCAN_RESULTS)/6_final.sdc $(SCAN_RESULTS)/6_final.v $(SCAN_RESULTS)/6_final.spef \
	    $(SCAN_TOP)/
	cp $(SCAN_RESULTS)/6_final.odb $@

# Picture of the top's logic strip, with the test ECO's new and replaced cells in red
.PHONY: picture-scan
picture-scan: $(SCAN_TOP)/bary_top_scan.png

$(SCAN_TOP)/bary_top_scan.png: $(SCAN_TOP)/6_final.odb $(TOP_FLOW)/picture_eco.py
	@echo "picture-scan: layout picture of the test ECO"
	ECO_DEF=$(abspath $(SCAN_TOP)/6_final.def) RELEASED_DEF=$(abspath $(ECO_TOP)/6_final.def) ECO_MARK_REPLACED=1 \
	    TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) ECO_WINDOW="0 110 80 210" ECO_PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	    klayout -zz -r $(TOP_FLOW)/picture_eco.py > $(SCAN_TOP)/picture.log 2>&1 || { tail -20 $(SCAN_TOP)/picture.log; exit 1; }

# Equivalence of the test ECO's final netlist with the patched RTL, in functional mode
.PHONY: equiv-scan
equiv-scan: $(EQUIV_BUILD)/eco/synth.v
	$(call equiv_check,scan,bary_top,$(ECO_TOP)/synth.v $(SCAN_TOP)/6_final.v,$(SCAN_TOP)/6_final.v,$(ECO_RTL), \
	    --blackbox bary_tile,$(EQUIV_LIBS),bary_tile/scan_in)

# Leakage of the top's cells at TT in releases 1.0, 1.1 and 1.2
.PHONY: leakage-top
leakage-top:
	@$(foreach run,P14:$(TOP_BUILD) E21:$(ECO_TOP) S12:$(SCAN_TOP),\
	    TOP_LEAKAGE_NAME=$(word 1,$(subst :, ,$(run))) TOP_LEAKAGE_NETLIST=$(word 2,$(subst :, ,$(run)))/6_final.v \
	    TOP_TILE_TYPICAL_LIB=$(TOP_TILE_VIEWS)/bary_tile_tt.lib FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_EXE) -no_init -no_splash -threads 1 -exit $(TOP_FLOW)/leakage.tcl 2>&1 | grep -E '^leakage|Error' &&) true
