# Floorplan setup

# Bar the cells that the flow's own floorplan step leaves free for its setup repair
set_dont_use $::env(DONT_USE_CELLS)
