# Clock tree

# Registers on port paths must sit within 30 ps of the mean clock arrival, so the tree's skew is bounded below that.
export CTS_ARGS = -max_skew 25

# Port budgets follow the built tree, so the constraints are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0
