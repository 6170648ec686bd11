# Top layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = bary_top
export DESIGN_NICKNAME = bary_top
export PLATFORM = asap7

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_BUILD ?= $(abspath build/bary_top)
export TOP_SDC := $(abspath $(TOP_FLOW_DIR)/../../constraints/bary_top.sdc)
export TOP_TILE_LEF ?= $(abspath $(TOP_BUILD)/../bary_tile/views/bary_tile.lef)
export TOP_GEOMETRY = $(TOP_BUILD)/floorplan/geometry.tcl

# Netlist and constraints
export VERILOG_FILES = $(TOP_BUILD)/synth.v
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE = $(TOP_SDC)

# Macros
# The SRAM has a typical view alone, which serves both corners. The tile is timed by its own views once they exist.
export TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export TOP_TILE_SLOW_LIB ?=
export TOP_TILE_FAST_LIB ?=
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIB) $(TOP_TILE_SLOW_LIB)

# The GDS takes the routed tile. The platform has no drawn SRAM, so the SRAMs stay empty cells there, as the
# platform's GDS_ALLOW_EMPTY lets them.
export TOP_TILE_GDS ?= $(abspath $(TOP_BUILD)/../bary_tile/6_final.gds)
export ADDITIONAL_GDS = $(TOP_TILE_GDS)

# Libraries
# As in the tile: every Vt, scan flops in place of every register after the floorplan, clock gates from the RTL.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*

# Routing layers
# The top routes signals up to M7 and never on its reserved tracks. M8 and M9 carry only the supplies.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The same layers for the clock balance's global routes, under names that every stage keeps
export TOP_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_ROUTING_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Parasitics, with resistance on the supply layers M8 and M9
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/eco.mk
