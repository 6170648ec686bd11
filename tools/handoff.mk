# Hand-off views of the tile and the top

# Each level's final build folder and the report of the sign-off run that read it
HANDOFF_TILE_BUILD ?= build/bary_tile
HANDOFF_TOP_BUILD ?= build/timing/bary_top
HANDOFF_TILE_REPORT ?= build/signoff/bary_tile/report.json
HANDOFF_TOP_REPORT ?= build/signoff/bary_top_timing/report.json
# The top of release 1.4 is the timing ECO's database, which its sign-off configuration names under this folder
HANDOFF_TOP_CONFIG ?= signoff/bary_top_timing.toml
HANDOFF_TOP_KEY ?= build/timing/bary_top
# and the name of that configuration's runs, which its report carries
HANDOFF_TOP_RUN ?= bary_top_timing
# The tile's LEF, and its timing views written from sign-off's parasitics, which the top's sign-off read
HANDOFF_TILE_LEF_VIEWS ?= $(HANDOFF_TILE_BUILD)/views
HANDOFF_TILE_LIB_VIEWS ?= $(HANDOFF_TILE_BUILD)/views_signoff
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff tt
HANDOFF_THREADS := 4
HANDOFF_MAKE = $(MAKE) --no-print-directory
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Platform views, and those of the blocks inside the top
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_CELL_LEFS := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL SRAM,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAM_LEF := $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef
HANDOFF_SRAM_LIB := $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_LAYERS := $(HANDOFF_PLATFORM)/KLayout/asap7.lyt
HANDOFF_TILE_VIEWS = $(HANDOFF_WORK)/bary_tile/views
HANDOFF_LEFS_bary_tile = $(HANDOFF_CELL_LEFS)
HANDOFF_LEFS_bary_top = $(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEF) $(HANDOFF_TILE_VIEWS)/bary_tile.lef
HANDOFF_MACRO_LEFS_bary_tile :=
HANDOFF_MACRO_LEFS_bary_top = $(HANDOFF_SRAM_LEF) $(HANDOFF_TILE_VIEWS)/bary_tile.lef
HANDOFF_BUILD_bary_tile = $(HANDOFF_TILE_BUILD)
HANDOFF_BUILD_bary_top = $(HANDOFF_TOP_BUILD)
HANDOFF_REPORT_bary_tile = $(HANDOFF_TILE_REPORT)
HANDOFF_REPORT_bary_top = $(HANDOFF_TOP_REPORT)

# Libraries of one corner: every Vt of the cells, and at the top the SRAM's typical view and the tile's model
HANDOFF_CORNER_NAME_ss := SS
HANDOFF_CORNER_NAME_ff := FF
HANDOFF_CORNER_NAME_tt := TT
HANDOFF_CELL_LIBS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
    SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
handoff_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
    $(subst %,$(vt)_$(HANDOFF_CORNER_NAME_$(1)),$(HANDOFF_CELL_LIBS))))
handoff_libs = $(call handoff_cell_libs,$(2)) \
    $(if $(filter bary_top,$(1)),$(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_VIEWS)/bary_tile_$(2).lib)

# Sign-off constraints of each mode, in the order in which sign-off reads them
HANDOFF_SDC_bary_tile_func := constraints/bary_tile_func.sdc
HANDOFF_SDC_bary_tile_shift := constraints/bary_tile_shift.sdc
HANDOFF_SDC_bary_top_func := constraints/bary_top_func.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc
HANDOFF_SDC_bary_top_shift := constraints/bary_top_shift.sdc constraints/bary_top.sdc constraints/bary_top_eco.sdc

.PHONY: handoff handoff-gate handoff-tile-views handoff-views handoff-copy views-top check-handoff check-handoff-bad liberty-handoff

# Hand-off of both levels from their signed-off databases
# Nothing is rebuilt here: a database that differs from the one sign-off read fails the gate.
handoff:
	$(HANDOFF_MAKE) handoff-gate
	$(HANDOFF_MAKE) handoff-tile-views
	$(HANDOFF_MAKE) handoff-views
	$(HANDOFF_MAKE) handoff-copy
	$(HANDOFF_MAKE) check-handoff
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files in $(HANDOFF), every view check passed"

# Verdict of each sign-off run, and the files it read against those handed over
handoff-gate:
	@mkdir -p $(HANDOFF_WORK)
	python3 handoff/signoff_runs.py --name gate-bary_tile --level bary_tile --config signoff/bary_tile.toml \
	    --report $(HANDOFF_TILE_REPORT) --build build/bary_tile=$(HANDOFF_TILE_BUILD) \
	    --manifest $(HANDOFF_WORK)/signoff_bary_tile.txt
	python3 handoff/signoff_runs.py --name gate-bary_top --level bary_top --config $(HANDOFF_TOP_CONFIG) --run-name $(HANDOFF_TOP_RUN) \
	    --report $(HANDOFF_TOP_REPORT) --build build/bary_tile=$(HANDOFF_TILE_BUILD) \
	    --build $(HANDOFF_TOP_KEY)=$(HANDOFF_TOP_BUILD) --manifest $(HANDOFF_WORK)/signoff_bary_top.txt

# The tile's views in one folder: its LEF and its timing views
handoff-tile-views:
	@mkdir -p $(HANDOFF_TILE_VIEWS)
	cp -p $(HANDOFF_TILE_LEF_VIEWS)/bary_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TILE_LIB_VIEWS)/bary_tile_%.lib) \
	    $(HANDOFF_TILE_VIEWS)/

handoff-views: $(foreach level,bary_tile bary_top,$(HANDOFF_WORK)/$(level)/sdc.done) views-top

# Netlist and parasitics of a level from its DEF: $(1) level, $(2) DEF, $(3) output stem
handoff_export_command = HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(2) HANDOFF_DESIGN=$(1) \
    HANDOFF_NETLIST=$(3).v HANDOFF_SPEF=$(3).spef HANDOFF_RC_SETTINGS=$(HANDOFF_PLATFORM)/setRC.tcl \
    HANDOFF_RC_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules $(HANDOFF_OPENROAD) handoff/export.tcl > $(3)_export.log 2>&1 \
    || { grep -E '^(FAIL|\[ERROR)' $(3)_export.log; exit 1; }

# Netlist and parasitics of a level, written from the DEF that sign-off read
define handoff_export
$(HANDOFF_WORK)/$(1)/export.inputs: FORCE
	$$(call stamp,$(HANDOFF_BUILD_$(1))/6_final.def $(HANDOFF_LEFS_$(1)) handoff/export.tcl \
	    $(HANDOFF_PLATFORM)/setRC.tcl $(HANDOFF_PLATFORM)/rcx_patterns.rules,$$(shell openroad -version 2>&1))

$(HANDOFF_WORK)/$(1)/$(1).spef: $(HANDOFF_WORK)/$(1)/export.inputs
	@echo "handoff: netlist and parasitics of $(1)"
	@$(call handoff_export_command,$(1),$(HANDOFF_BUILD_$(1))/6_final.def,$(HANDOFF_WORK)/$(1)/$(1))
	@grep '^export:' $(HANDOFF_WORK)/$(1)/$(1)_export.log | tail -2

# Standalone constraints of a level in each mode and corner
$(HANDOFF_WORK)/$(1)/sdc.inputs: $(HANDOFF_WORK)/$(1)/$(1).spef FORCE
	$$(call stamp,$$< $(HANDOFF_BUILD_$(1))/6_final.def $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1)_$(mode))) \
	    $(if $(filter bary_top,$(1)),$(HANDOFF_TILE_VIEWS)/bary_tile_*.lib) handoff/write_sdc.tcl,$$(shell openroad -version 2>&1))

$(HANDOFF_WORK)/$(1)/sdc.done: $(HANDOFF_WORK)/$(1)/sdc.inputs
	@mkdir -p $(HANDOFF_WORK)/$(1)/sdc
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(abspath $(HANDOFF_BUILD_$(1)))/6_final.def \
	    HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" HANDOFF_SPEF=$(abspath $(HANDOFF_WORK))/$(1)/$(1).spef \
	    HANDOFF_SDC="$(HANDOFF_SDC_$(1)_$(mode))" HANDOFF_ROOT=$(CURDIR) HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(mode) \
	    HANDOFF_CORNER=$(corner) HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc \
	    HANDOFF_RUN="DEF sha256 $$$$(sha256sum $(HANDOFF_BUILD_$(1))/6_final.def | cut -c1-16)" \
	    $(HANDOFF_OPENROAD) handoff/write_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc/$(mode)_$(corner).log 2>&1 \
	    || { grep -E '^(FAIL|\[ERROR|Error)' $(HANDOFF_WORK)/$(1)/sdc/$(mode)_$(corner).log; exit 1; } ; \
	    grep '^write_sdc:' $(HANDOFF_WORK)/$(1)/sdc/$(mode)_$(corner).log || exit 1 ; ))
	touch $$@
endef
$(foreach level,bary_tile bary_top,$(eval $(call handoff_export,$(level))))

# Abstract views of the top: LEF, and Liberty at SS, FF and TT, each corner in a session of its own
# The sessions read the DEF that sign-off read with the parasitics extracted from it, and the flow's logs of this
# step go to a work folder of its own.
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/bary_top/views
views-top: $(HANDOFF_TOP_VIEWS)/bary_top.lef

$(HANDOFF_WORK)/bary_top/views.inputs: $(HANDOFF_WORK)/bary_top/bary_top.spef FORCE
	$(call stamp,$< $(HANDOFF_TOP_BUILD)/6_final.def constraints/bary_top.sdc $(TOP_FLOW)/views.tcl \
	    $(HANDOFF_TILE_VIEWS)/bary_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TILE_VIEWS)/bary_tile_%.lib) \
	    $(HANDOFF_SRAM_LIB),$(LAYOUT_VERSION))

$(HANDOFF_TOP_VIEWS)/bary_top.lef: $(HANDOFF_WORK)/bary_top/views.inputs
	@echo "views-top: LEF and timing views"
	@mkdir -p $(@D)
	$(foreach corner,$(HANDOFF_CORNERS),$(call TOP_LAYOUT_SCRIPT,$(abspath $(TOP_FLOW)/views.tcl),7_views_$(corner)) \
	    WORK_HOME=$(abspath $(HANDOFF_WORK))/bary_top/orfs TOP_BUILD=$(abspath $(HANDOFF_TOP_BUILD)) \
	    TOP_VIEWS=$(abspath $(@D)) TOP_VIEW_DEF=$(abspath $(HANDOFF_TOP_BUILD))/6_final.def \
	    TOP_VIEW_SPEF=$(abspath $(HANDOFF_WORK))/bary_top/bary_top.spef TOP_TILE_LEF=$(abspath $(HANDOFF_TILE_VIEWS))/bary_tile.lef \
	    TOP_TILE_VIEWS=$(abspath $(HANDOFF_TILE_VIEWS)) TOP_VIEW_CORNER=$(corner) &&) true

# Copy one level's views under the level's name
define handoff_level
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.def $(HANDOFF)/$(1)/$(1).def
	cp $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).spef $(HANDOFF_WORK)/$(1)/sdc/*.sdc $(HANDOFF)/$(1)/
	cp $(3)/$(1).lef $(HANDOFF_CORNERS:%=$(3)/$(1)_%.lib) $(HANDOFF)/$(1)/
endef

# Copy both levels and write the manifest
# The manifest names the commit, every build input that differs from it, the sign-off run of each level with the
# checksums of the files it read, and the checksum of every file handed over.
handoff-copy:
	rm -rf $(HANDOFF)
	$(call handoff_level,bary_tile,$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_VIEWS))
	$(call handoff_level,bary_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_VIEWS))
	@echo "handoff: MANIFEST"
	@commit=$$(git rev-parse HEAD) && { echo "# Vitoria-BARY hand-off from commit $$commit"; \
	    git status --porcelain --untracked-files=all -- Makefile tools flow constraints rtl handoff ':!*.rst' \
	        | sed 's/^.. /# not committed: /'; \
	    cat $(HANDOFF_WORK)/signoff_bary_tile.txt $(HANDOFF_WORK)/signoff_bary_top.txt; \
	    cd $(HANDOFF) && find bary_tile bary_top -type f | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST

# Checks of the views handed over
HANDOFF_CHECK := $(HANDOFF_WORK)/checks
HANDOFF_CHECK_STEPS := check-handoff-gate check-handoff-lef check-handoff-netlist check-handoff-spef liberty-handoff
.PHONY: $(HANDOFF_CHECK_STEPS) check-handoff-sdc

# Every check, each run even when an earlier one fails; a slack comparison passes when its misses stand open in
# signoff/pending
check-handoff:
	@failed=""; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	    $(HANDOFF_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	$(LISTED) $(HANDOFF_MAKE) check-handoff-sdc || failed="$$failed check-handoff-sdc"; \
	if [ -n "$$failed" ]; then echo "FAIL check-handoff:$$failed"; exit 1; fi; \
	echo "PASS check-handoff: every view check passed"

check-handoff-gate: handoff-gate

# LEF pins against the GDS
check-handoff-lef:
	@status=0; \
	for level in bary_tile bary_top; do \
	    $(HANDOFF_PYTHON) handoff/check_lef_gds.py --name lef-$$level --design $$level --lef $(HANDOFF)/$$level/$$level.lef \
	        --gds $(HANDOFF)/$$level/$$level.gds --layers $(HANDOFF_LAYERS) || status=1; \
	done; \
	exit $$status

# Netlist against the DEF that sign-off read, whose GDS sign-off's LVS passed
check-handoff-netlist:
	@status=0; \
	python3 handoff/check_netlist.py --name netlist-bary_tile --design bary_tile --netlist $(HANDOFF)/bary_tile/bary_tile.v \
	    --def $(HANDOFF)/bary_tile/bary_tile.def --gds $(HANDOFF)/bary_tile/bary_tile.gds \
	    $(addprefix --lef ,$(HANDOFF_LEFS_bary_tile)) --report $(HANDOFF_TILE_REPORT) \
	    --def-key build/bary_tile/6_final.def --gds-key build/bary_tile/6_final.gds || status=1; \
	python3 handoff/check_netlist.py --name netlist-bary_top --design bary_top --netlist $(HANDOFF)/bary_top/bary_top.v \
	    --def $(HANDOFF)/bary_top/bary_top.def --gds $(HANDOFF)/bary_top/bary_top.gds \
	    $(addprefix --lef ,$(HANDOFF_LEFS_bary_top)) --report $(HANDOFF_TOP_REPORT) \
	    --def-key $(HANDOFF_TOP_KEY)/6_final.def --gds-key $(HANDOFF_TOP_KEY)/6_final.gds || status=1; \
	exit $$status

# SPEF against the netlist
check-handoff-spef:
	@status=0; \
	for level in bary_tile bary_top; do \
	    lefs=""; [ $$level = bary_top ] && lefs="$(addprefix --lef ,$(HANDOFF_MACRO_LEFS_bary_top))"; \
	    python3 handoff/check_spef.py --name spef-$$level --design $$level --netlist $(HANDOFF)/$$level/$$level.v \
	        --spef $(HANDOFF)/$$level/$$level.spef $$lefs || status=1; \
	done; \
	exit $$status

# Worst slacks under the standalone SDCs, in fresh sessions, against sign-off's
define handoff_sdc_check
	@mkdir -p $(HANDOFF_CHECK)/$(1)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" HANDOFF_NETLIST=$(2)/$(1).v HANDOFF_SPEF=$(2)/$(1).spef \
	    HANDOFF_SDC=$(2)/$(1)_$(mode)_$(corner).sdc HANDOFF_DESIGN=$(1) \
	    $(HANDOFF_STA) handoff/sdc_slack.tcl > $(HANDOFF_CHECK)/$(1)/slack_$(mode)_$(corner).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_CHECK)/$(1)/slack_$(mode)_$(corner).log; \
	         echo "FAIL sdc-$(1): the timer stopped in $(mode) at $(corner)"; exit 1; } ; ))
	python3 handoff/compare_sdc.py --name sdc-$(1) --report $(3) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	        --run $(mode) $(corner) $(HANDOFF_CHECK)/$(1)/slack_$(mode)_$(corner).log))
endef

.PHONY: check-handoff-sdc-bary_tile check-handoff-sdc-bary_top
check-handoff-sdc:
	@status=0; \
	$(HANDOFF_MAKE) check-handoff-sdc-bary_tile || status=1; \
	$(HANDOFF_MAKE) check-handoff-sdc-bary_top || status=1; \
	exit $$status

check-handoff-sdc-bary_tile:
	$(call handoff_sdc_check,bary_tile,$(HANDOFF)/bary_tile,$(HANDOFF_TILE_REPORT))

check-handoff-sdc-bary_top:
	$(call handoff_sdc_check,bary_top,$(HANDOFF)/bary_top,$(HANDOFF_TOP_REPORT))

# Timing models against the netlists: port arcs at each corner in the functional mode
define handoff_liberty
	@mkdir -p $(HANDOFF_CHECK)/$(1)
	python3 handoff/model_wrapper.py --netlist $(HANDOFF)/$(1)/$(1).v --design $(1) \
	    --out $(HANDOFF_CHECK)/$(1)/$(1)_model.v
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach view,model netlist,\
	    HANDOFF_VIEW=$(view) HANDOFF_LIBS="$(call handoff_libs,$(1),$(corner))" HANDOFF_DESIGN=$(1) \
	    HANDOFF_MODEL=$(HANDOFF)/$(1)/$(1)_$(corner).lib HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(1)/$(1)_model.v \
	    HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_func_$(corner).sdc HANDOFF_OUT=$(HANDOFF_CHECK)/$(1)/ports_$(view)_$(corner).tsv \
	    $(HANDOFF_STA) handoff/liberty_ports.tcl > $(HANDOFF_CHECK)/$(1)/ports_$(view)_$(corner).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_CHECK)/$(1)/ports_$(view)_$(corner).log; \
	         echo "FAIL liberty-$(1): the timer stopped on the $(view) at $(corner)"; exit 1; } ; ))
	python3 handoff/compare_liberty.py --design $(1) --apart rst_n --apart ring_rst_n $(foreach corner,$(HANDOFF_CORNERS),\
	    --corner $(HANDOFF_CORNER_NAME_$(corner)) $(HANDOFF_CHECK)/$(1)/ports_model_$(corner).tsv \
	        $(HANDOFF_CHECK)/$(1)/ports_netlist_$(corner).tsv) | tee $(HANDOFF_CHECK)/$(1)/liberty.txt
endef

liberty-handoff:
	$(call handoff_liberty,bary_tile)
	$(call handoff_liberty,bary_top)

# Damaged inputs: each hand-off check must fail on its copy, with the failure that the damage causes
HANDOFF_DAMAGED := $(HANDOFF_WORK)/damaged
HANDOFF_BAD_STEPS := check-handoff-bad-gate check-handoff-bad-lef check-handoff-bad-netlist check-handoff-bad-spef \
    check-handoff-bad-sdc
.PHONY: $(HANDOFF_BAD_STEPS)

# Run a check on a damaged copy: $(1) name, $(2) text that its output must hold, $(3) command
define handoff_must_fail
	@echo "$(1): running the check on a damaged copy, which must fail"
	@if $(3) > $(HANDOFF_DAMAGED)/$(1).log 2>&1; then \
	    tail -5 $(HANDOFF_DAMAGED)/$(1).log; echo "FAIL $(1): the check passed a damaged input"; exit 1; fi
	@if ! grep -q '^FAIL' $(HANDOFF_DAMAGED)/$(1).log || ! grep -qF -- '$(2)' $(HANDOFF_DAMAGED)/$(1).log; then \
	    tail -5 $(HANDOFF_DAMAGED)/$(1).log; echo "FAIL $(1): the check failed, but not with '$(2)'"; exit 1; fi
	@echo "PASS $(1): the check failed as it must: $$(grep '^FAIL' $(HANDOFF_DAMAGED)/$(1).log | tail -1)"
endef

check-handoff-bad:
	@failed=""; \
	for step in $(HANDOFF_BAD_STEPS); do \
	    $(HANDOFF_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-handoff-bad:$$failed"; exit 1; fi; \
	echo "PASS check-handoff-bad: every hand-off check failed on its damaged input"

# A report whose verdict is not PASS, and a DEF moved by one site after sign-off
HANDOFF_GATE_TILE = python3 handoff/signoff_runs.py --name gate-damaged --level bary_tile --config signoff/bary_tile.toml \
    --manifest $(HANDOFF_DAMAGED)/gate.txt
check-handoff-bad-gate:
	@mkdir -p $(HANDOFF_DAMAGED)/bary_tile
	python3 handoff/damage.py report-verdict $(HANDOFF_TILE_REPORT) $(HANDOFF_DAMAGED)/verdict.json
	$(call handoff_must_fail,bad-gate-verdict,the verdict is FAIL,$(HANDOFF_GATE_TILE) \
	    --report $(HANDOFF_DAMAGED)/verdict.json --build build/bary_tile=$(HANDOFF_TILE_BUILD))
	python3 handoff/damage.py def-moved $(HANDOFF_TILE_BUILD)/6_final.def $(HANDOFF_DAMAGED)/bary_tile/6_final.def
	ln -sf $(abspath $(HANDOFF_TILE_BUILD))/6_final.gds $(HANDOFF_DAMAGED)/bary_tile/6_final.gds
	$(call handoff_must_fail,bad-gate-def,differs from the build/bary_tile/6_final.def that sign-off read,\
	    $(HANDOFF_GATE_TILE) --report $(HANDOFF_TILE_REPORT) --build build/bary_tile=$(HANDOFF_DAMAGED)/bary_tile)

# A tile pin moved by one track in the LEF
check-handoff-bad-lef:
	@mkdir -p $(HANDOFF_DAMAGED)
	python3 handoff/damage.py lef-pin $(HANDOFF)/bary_tile/bary_tile.lef $(HANDOFF_DAMAGED)/bary_tile.lef
	$(call handoff_must_fail,bad-lef,is not covered in the GDS,$(HANDOFF_PYTHON) handoff/check_lef_gds.py \
	    --name lef-damaged --design bary_tile --lef $(HANDOFF_DAMAGED)/bary_tile.lef --gds $(HANDOFF)/bary_tile/bary_tile.gds \
	    --layers $(HANDOFF_LAYERS))

# Two nets swapped in the top's netlist, and a report whose LVS failed
HANDOFF_NETLIST_TOP = python3 handoff/check_netlist.py --name netlist-damaged --design bary_top \
    --def $(HANDOFF)/bary_top/bary_top.def --gds $(HANDOFF)/bary_top/bary_top.gds $(addprefix --lef ,$(HANDOFF_LEFS_bary_top)) \
    --def-key $(HANDOFF_TOP_KEY)/6_final.def --gds-key $(HANDOFF_TOP_KEY)/6_final.gds
check-handoff-bad-netlist:
	@mkdir -p $(HANDOFF_DAMAGED)
	python3 handoff/damage.py netlist-swap $(HANDOFF)/bary_top/bary_top.v $(HANDOFF_DAMAGED)/bary_top.v
	$(call handoff_must_fail,bad-netlist,is split over netlist nets,$(HANDOFF_NETLIST_TOP) \
	    --netlist $(HANDOFF_DAMAGED)/bary_top.v --report $(HANDOFF_TOP_REPORT))
	python3 handoff/damage.py report-lvs $(HANDOFF_TOP_REPORT) $(HANDOFF_DAMAGED)/lvs.json
	$(call handoff_must_fail,bad-lvs,the sign-off LVS did not pass,$(HANDOFF_NETLIST_TOP) \
	    --netlist $(HANDOFF)/bary_top/bary_top.v --report $(HANDOFF_DAMAGED)/lvs.json)

# One instance pin dropped from a net of the top's SPEF
check-handoff-bad-spef:
	@mkdir -p $(HANDOFF_DAMAGED)
	python3 handoff/damage.py spef-drop $(HANDOFF)/bary_top/bary_top.spef $(HANDOFF_DAMAGED)/bary_top.spef
	$(call handoff_must_fail,bad-spef,leaves out,python3 handoff/check_spef.py --name spef-damaged --design bary_top \
	    --netlist $(HANDOFF)/bary_top/bary_top.v --spef $(HANDOFF_DAMAGED)/bary_top.spef \
	    $(addprefix --lef ,$(HANDOFF_MACRO_LEFS_bary_top)))

# The tile's functional SDC at SS with 2 ps more setup uncertainty on clk
check-handoff-bad-sdc:
	@mkdir -p $(HANDOFF_DAMAGED)
	python3 handoff/damage.py sdc-uncertainty $(HANDOFF)/bary_tile/bary_tile_func_ss.sdc $(HANDOFF_DAMAGED)/bary_tile_func_ss.sdc
	HANDOFF_LIBS="$(call handoff_libs,bary_tile,ss)" HANDOFF_NETLIST=$(HANDOFF)/bary_tile/bary_tile.v \
	    HANDOFF_SPEF=$(HANDOFF)/bary_tile/bary_tile.spef HANDOFF_SDC=$(HANDOFF_DAMAGED)/bary_tile_func_ss.sdc \
	    HANDOFF_DESIGN=bary_tile $(HANDOFF_STA) handoff/sdc_slack.tcl > $(HANDOFF_DAMAGED)/slack_func_ss.log 2>&1
	$(call handoff_must_fail,bad-sdc,differs by,python3 handoff/compare_sdc.py --name sdc-damaged \
	    --report $(HANDOFF_TILE_REPORT) --run func ss $(HANDOFF_DAMAGED)/slack_func_ss.log)
