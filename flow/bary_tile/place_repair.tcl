# Setup repair at placement

# Repair setup only, since clocks are still ideal and hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
