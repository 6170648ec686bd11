# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set pin_file $::env(TILE_BUILD)/pin_placement.tcl

# Write and read the pin placement
# pins.py puts every port on the platform's tracks, clear of the M5 strap pairs that floorplan.mk sets for the grid.
exec $::env(PYTHON_EXE) $::env(TILE_FLOW_DIR)/pins.py \
    --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
    --width [expr {double([$die dx]) / $microns}] \
    --height [expr {double([$die dy]) / $microns}] \
    --straps $::env(TILE_M5_STRAPS) \
    --out $pin_file
source $pin_file
