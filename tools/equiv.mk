# Equivalence checks

FLOW_HOME ?= /opt/orfs/flow
EQUIV_EXE ?= eqcheck
EQUIV_BUILD := build/eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1200
EQUIV_RSS_GB := 8
equiv_comma := ,

# Libraries as synthesis reads them, the SRAM last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_SRAM_LIB = $(EQUIV_LIB_DIR)/fakeram_256x64.lib
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_SRAM_LIB)

# Netlists of each flow: the synthesized one, the stage databases and the final one, which stands for 6_final.odb
EQUIV_STAGES := synth.v [2-9]_*.odb 6_final.v
EQUIV_TILE_STAGES = $(addprefix $(TILE_BUILD)/,$(EQUIV_STAGES))
EQUIV_TOP_STAGES = $(addprefix $(TOP_BUILD)/,$(EQUIV_STAGES))

# Give EQUIV_TILE_NETLIST or EQUIV_TOP_NETLIST (Verilog or a layout database) to check another netlist. The check was
# seen to fail this way on a copy of the tile's 6_final.v in which one AND2x2_ASAP7_75t_R was made an OR2x2_ASAP7_75t_R
# (same pins). It ended with exit 1 and a difference at res_data[57]. The same change in the top's netlist ended with
# exit 1 and a difference at a tile's pkt_in_valid pin.
EQUIV_TILE_NETLIST ?=
EQUIV_TOP_NETLIST ?=

.PHONY: equiv-tile equiv-top

# Synthesize again for the stages
# The flow's own stages can be incomplete or rewritten while a check runs, so the stages that guide the search come
# from a synthesis of the same inputs in the check's folder. The same inputs give the same netlist byte for byte, which
# the check compares with the flow's.
$(EQUIV_BUILD)/tile/synth.inputs: FORCE
	$(call stamp,$(TILE_RTL) tools/synth.tcl constraints/bary_tile.sdc,$(SYNTH_VERSION))

$(EQUIV_BUILD)/tile/synth.v: $(EQUIV_BUILD)/tile/synth.inputs
	@echo "equiv-tile: synthesizing bary_tile with its stages"
	$(SYNTH_EXE) tools/synth.tcl $(@D) $(TILE_RTL_DIR) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(EQUIV_BUILD)/top/synth.inputs: FORCE
	$(call stamp,$(TOP_RTL) tools/synth_top.tcl constraints/bary_top.sdc $(TOP_TILE_SLOW_LIB),$(SYNTH_VERSION))

$(EQUIV_BUILD)/top/synth.v: $(EQUIV_BUILD)/top/synth.inputs
	@echo "equiv-top: synthesizing bary_top with its stages"
	$(SYNTH_EXE) tools/synth_top.tcl $(@D) $(TOP_RTL_DIR) $(TOP_TILE_SLOW_LIB) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }

# Check one level
# Arguments: level, top module, netlists of the flow, netlist given instead, RTL, options of the reference,
# libraries, box pins taken off both designs. The flow's last netlist is the newest of its netlists, so a database left
# from an earlier run is not taken. The scan outputs are removed from the reference and from a copy of the netlist, and
# scan_en and test_mode are held at 0. Both clocks are named, so control_rule must be off.
define equiv_check
	@mkdir -p $(EQUIV_BUILD)/$(1)/in $(EQUIV_BUILD)/$(1)/netlist

	@# Pick the netlist
	@netlist='$(4)'; \
	if [ -z "$$netlist" ]; then \
	    netlist=$$(ls -t $(3) 2>/dev/null | grep -v '/6_final\.odb$$' | head -1); \
	    [ -n "$$netlist" ] || { echo "equiv-$(1): FAIL, the flow has no netlist yet"; exit 1; }; \
	    case $$netlist in \
	    */6_final.v) echo "equiv-$(1): checking the final netlist $$netlist";; \
	    *) echo "equiv-$(1): checking $$netlist, the latest netlist of the flow, since it has no current 6_final.v";; \
	    esac; \
	else \
	    echo "equiv-$(1): checking the given netlist $$netlist"; \
	fi; \
	copy=$(EQUIV_BUILD)/$(1)/netlist/$$(basename $$netlist); \
	cp -p $$netlist $$copy || exit 1; \
	if [ $$netlist -nt $$copy ]; then echo "equiv-$(1): FAIL, $$netlist changed while it was copied"; exit 1; fi; \
	case $$copy in \
	*.odb) \
	    echo "equiv-$(1): writing the netlist of $$netlist"; \
	    EQUIV_ODB=$$copy EQUIV_VERILOG=$${copy%.odb}.v $(LAYOUT_EXE) -no_init -no_splash -threads $(EQUIV_THREADS) \
	        -exit tools/equiv_netlist.tcl > $(EQUIV_BUILD)/$(1)/netlist/netlist.log 2>&1 || \
	        { tail -20 $(EQUIV_BUILD)/$(1)/netlist/netlist.log; exit 1; }; \
	    copy=$${copy%.odb}.v;; \
	esac; \
	python3 tools/equiv_remove_pins.py --top $(2) --port scan_out $(addprefix --box-pin ,$(8)) \
	    $$copy $(EQUIV_BUILD)/$(1)/in/net.v

	@# Compare the synthesis with the flow's
	@if cmp -s <(grep -v generated-by $(firstword $(3)) 2>/dev/null) \
	    <(grep -v generated-by $(EQUIV_BUILD)/$(1)/synth.v); then \
	    echo "equiv-$(1): the stages come from a synthesis equal to the flow's"; \
	else \
	    echo "equiv-$(1): note that the flow's $(firstword $(3)) differs from a synthesis of the checkout, so the" \
	        "netlist may predate the RTL, and the stages guide the search less"; \
	fi

	@# Write the reference
	@echo "equiv-$(1): writing the reference of $(2)"
	@[ $(words $(EQUIV_CELL_LIBS)) -eq 15 ] || { echo "equiv-$(1): FAIL, 15 cell libraries expected"; exit 1; }
	@for lib in $(7); do [ -e $$lib ] || { echo "equiv-$(1): FAIL, no $$lib"; exit 1; }; done
	@$(SYNTH_EXE) ref --top $(2) $(6) $(addprefix --lib ,$(7)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	    -o $(EQUIV_BUILD)/$(1)/in/ref.v --findings $(EQUIV_BUILD)/$(1)/in/ref.findings \
	    $(filter %_pkg.sv,$(5)) $(filter-out %_pkg.sv,$(5)) > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 || \
	    { cat $(EQUIV_BUILD)/$(1)/ref.log; exit 1; }
	@for file in $(if $(8),ref.v ref.v.boxes); do \
	    python3 tools/equiv_remove_pins.py $(addprefix --box-pin ,$(8)) \
	        $(EQUIV_BUILD)/$(1)/in/$$file $(EQUIV_BUILD)/$(1)/in/$$file || exit 1; \
	done

	@# Write the job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(subst $() ,$(equiv_comma) ,$(foreach lib,$(7),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_BUILD)/$(1)/job.yaml

	@# Prove
	@echo "equiv-$(1): proving, with scan_en and test_mode held at 0 and the budget of $(EQUIV_WALL_S) s"
	@echo "equiv-$(1): clk and ring_clk are both named and control_rule is off, so glitches on clocks and resets" \
	    "and the crossings between the two clocks are not checked by this step"
	@cd -P $(EQUIV_BUILD)/$(1) && rm -f report.json && \
	timeout -k 30 $$(($(EQUIV_WALL_S) + 60)) $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h -E "Verdict:|Found difference" run.log | sed 's/^.*\[eqcheck\] /equiv-$(1): /'; \
	[ ! -s report.json ] || python3 -c "import json; r = json.load(open('report.json'))['resources']; \
	    print('equiv-$(1): %.1f s, %s MB peak, %s threads' % (r['wall_s'], r['peak_rss_mb'], r['hardware_threads']))"; \
	if [ $$status -eq 0 ]; then echo "equiv-$(1): PASS"; \
	else echo "equiv-$(1): FAIL, exit $$status (see $(EQUIV_BUILD)/$(1)/run.log)"; exit 1; fi
endef

# Check the tile
equiv-tile: $(EQUIV_BUILD)/tile/synth.v
	$(call equiv_check,tile,bary_tile,$(EQUIV_TILE_STAGES),$(EQUIV_TILE_NETLIST),$(TILE_RTL),,$(EQUIV_CELL_LIBS))

# Check the top
# The tiles are black boxes and the SRAM's library has no function, so both are compared at their pins. The tiles'
# scan inputs are taken off their boxes in both designs, because the flow heads each row's chain with the top's own
# flops, so these pins differ from the RTL's. The tile's own check shows that its outputs do not depend on them while
# scan_en is 0.
equiv-top: $(EQUIV_BUILD)/top/synth.v
	$(call equiv_check,top,bary_top,$(EQUIV_TOP_STAGES),$(EQUIV_TOP_NETLIST),$(TOP_RTL),--blackbox bary_tile, \
	    $(EQUIV_LIBS),bary_tile/scan_in)
