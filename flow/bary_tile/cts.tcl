# Timing repair after the clock tree

# Read the constraints again, since port budgets now count from the tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# Repair setup and hold, and legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
