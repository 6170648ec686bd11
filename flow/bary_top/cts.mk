# Clock tree

# The tile trees are built by script along the central channel. The tree builder grows only the top's own trees,
# under their root nets, with the skew kept well inside the port registers' window of 30 ps.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -max_skew 20

# Port budgets follow the built tree, so the constraints are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl

# Hold is repaired without a margin here and after global routing, on estimated wires. The ECO repairs it again on
# extracted wires with a margin of its own. A margin here mostly padded the input ports, which need several delay
# cells each, against the specification's share of hold buffers.
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0
