# Placement

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# The top's flops join the chains by location after a first placement, and scan_en gets its tree after the second,
# by the tile's own script.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/../bary_tile/scan_enable.tcl
