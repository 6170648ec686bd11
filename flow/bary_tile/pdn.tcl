# Tile power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Measure offsets from the core's corner to a strap's centre
# The settings count from the die's corner.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $microns}]
set core_y [expr {double([$core yMin]) / $microns}]
lassign [split $::env(TILE_M5_STRAPS) ,] m5_start m5_pitch m5_pair
set m6_width 0.288
set m6_pitch 5.4

# Build the grid
# M1 and M2 follow the rows, M5 straps run north to south and M6 straps east to west. The M6 straps are the supply
# pins. VDD straps are centred at 2.7 + 5.4k um and VSS straps at 5.4k um from the south edge, a pattern that maps onto
# itself when the tile is mirrored about the x axis, so that the top's M8 straps can run straight over both rows.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing [expr {$m5_pair - 0.24}] -pitch $m5_pitch \
    -offset [expr {$m5_start + 0.06 - $core_x}] -starts_with POWER
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch \
    -offset [expr {2.7 - $core_y}] -starts_with POWER
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
