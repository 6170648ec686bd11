# Placement

export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Port buffers in LVT, to leave the SLVT share to repair
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L

# Scan chains are stitched by location after a first placement, and scan_en gets its tree after the second.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/place_repair.tcl
