# Floorplan

# Outline
# floorplan.py derives the die from the tile's and the SRAM's size and the synthesized area, and writes it here.
-include $(TOP_BUILD)/floorplan/geometry.mk

# Macros, keep-outs, the M7 reservation and the pins, placed by query
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# Rows
# No rows in the 3.456 um gaps between tiles, and one row of space above and below every macro.
export MACRO_ROWS_HALO_X = 1.75
export MACRO_ROWS_HALO_Y = 0.54

# Scan flops, which are stitched by a later step
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../bary_tile/scan_insert.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_joins.tcl
