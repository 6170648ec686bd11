# Floorplan

# Outline
# 50.544 um by 162 um is 936 sites by 600 rows, and a whole number of M4 and M5 track pitches (48 nm) both ways. The
# height is also a multiple of the 5.4 um strap pitch, so that the M6 supply pins map onto themselves in the mirrored
# row. The core keeps two rows and ten sites clear at each edge for the pins' access.
export DIE_AREA = 0 0 50.544 162.0
export CORE_AREA = 0.54 0.54 50.004 161.46

# Power grid
# M5 strap pairs (VDD, VSS) start at x = 2.64 + 5.4k um and are 0.312 um wide. pins.py keeps the south and north pins
# clear of them.
export TILE_M5_STRAPS = 2.64,5.4,0.312
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# Barred cells, pins and scan flops
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan_setup.tcl
export IO_CONSTRAINTS = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_insert.tcl
