# Tool command lines

FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS := 4

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr

# Versions, which every stage counts among its inputs
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>&1)
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>&1 | tail -1)

# Tile synthesis: script, output folder, RTL folder
TILE_SYNTH = $(SYNTH_EXE) tools/synth.tcl $(TILE_BUILD) $(TILE_RTL_DIR)

# Tile layout: OpenROAD-flow-scripts on the place-and-route tool, one make target a step
TILE_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/bary_tile/config.mk) \
    WORK_HOME=$(abspath $(TILE_BUILD))/orfs \
    TILE_BUILD=$(abspath $(TILE_BUILD)) \
    OPENROAD_EXE=$(LAYOUT_EXE) \
    NUM_CORES=$(TOOL_THREADS)

# Tile layout scripts of our own, with the flow's variables
TILE_LAYOUT_SCRIPT = $(TILE_LAYOUT) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) run
