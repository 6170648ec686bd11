# Hand-off views of the tile and the top

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
TOP_VIEWS := $(HANDOFF_WORK)/bary_top/views
VIEW_CORNERS := ss ff tt

# Sign-off constraints of each mode, with the level's file that every mode reads
HANDOFF_TILE_SDC := constraints/bary_tile_func.sdc constraints/bary_tile_shift.sdc constraints/bary_tile.sdc
HANDOFF_TOP_SDC := constraints/bary_top_func.sdc constraints/bary_top_shift.sdc constraints/bary_top.sdc

.PHONY: views-top handoff
views-top: $(TOP_VIEWS)/bary_top.lef

# Abstract views of the top: LEF, and Liberty at SS, FF and TT, each corner in a session of its own
# The sessions only read the top's build folder, and the flow's logs of this step go to a work folder of its own.
$(HANDOFF_WORK)/bary_top/views.inputs: $(TOP_BUILD)/6_final.odb $(TOP_TILE_LEF) FORCE
	$(call stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef constraints/bary_top.sdc $(TOP_FLOW)/views.tcl \
	    $(TOP_TILE_LEF) $(VIEW_CORNERS:%=$(TOP_TILE_VIEWS)/bary_tile_%.lib) \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib,$(LAYOUT_VERSION))

$(TOP_VIEWS)/bary_top.lef: $(HANDOFF_WORK)/bary_top/views.inputs
	@echo "views-top: LEF and timing views"
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call TOP_LAYOUT_SCRIPT,$(abspath $(TOP_FLOW)/views.tcl),7_views_$(corner)) \
	    WORK_HOME=$(abspath $(HANDOFF_WORK))/bary_top/orfs TOP_VIEWS=$(abspath $(@D)) \
	    TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) TOP_VIEW_CORNER=$(corner) &&) true

# Copy one level's layout, netlist, parasitics, views and constraints under the level's name
define handoff_level
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(VIEW_CORNERS:%=$(3)/$(1)_%.lib) $(HANDOFF)/$(1)/
	cp $(4) $(HANDOFF)/$(1)/
endef

# Hand-off of both levels from the final databases, with a manifest
# The manifest names the commit, every build input that differs from it, and each level's DEF, whose checksum the
# sign-off report lists among its inputs.
handoff: final-tile views-tile final-top views-top
	rm -rf $(HANDOFF)
	$(call handoff_level,bary_tile,$(TILE_BUILD),$(TILE_BUILD)/views,$(HANDOFF_TILE_SDC))
	$(call handoff_level,bary_top,$(TOP_BUILD),$(TOP_VIEWS),$(HANDOFF_TOP_SDC))
	@echo "handoff: MANIFEST"
	@commit=$$(git rev-parse HEAD) && { echo "# Vitoria-BARY hand-off from commit $$commit"; \
	    git status --porcelain --untracked-files=all -- Makefile tools flow constraints rtl ':!*.rst' | sed 's/^.. /# not committed: /'; \
	    for level in $(TILE_BUILD) $(TOP_BUILD); do \
	        echo "# DEF read by sign-off: $$(sha256sum $$level/6_final.def)"; \
	    done; \
	    cd $(HANDOFF) && find bary_tile bary_top -type f | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
