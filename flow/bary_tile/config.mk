# Tile layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = bary_tile
export DESIGN_NICKNAME = bary_tile
export PLATFORM = asap7

export TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TILE_BUILD ?= $(abspath build/bary_tile)
export TILE_SDC := $(abspath $(TILE_FLOW_DIR)/../../constraints/bary_tile.sdc)

# Netlist and constraints
export VERILOG_FILES = $(TILE_BUILD)/synth.v
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth.v
export SDC_FILE = $(TILE_SDC)

# Libraries
# Repair may use every Vt that synthesis used. Scan flops replace every register after the floorplan, so the plain
# flops, the latches and the flops without a scan twin are barred, and clock gates come only from the RTL.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Parasitics, with the vias' resistance in the extraction
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/layer_rc.tcl

include $(TILE_FLOW_DIR)/floorplan.mk
include $(TILE_FLOW_DIR)/place.mk
include $(TILE_FLOW_DIR)/cts.mk
