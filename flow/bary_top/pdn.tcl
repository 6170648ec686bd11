# Top power grid

source $::env(TOP_GEOMETRY)

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 to M9 vias need a wider cut pitch than the grid generator's, or the GDS check of the wires fails
set m8_cut_pitch {0.114 0.114}

# Count the geometry's offsets, which are from the die's corner, from the core's
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / [$block getDbUnitsPerMicron]}]
set core_y [expr {double([$core yMin]) / [$block getDbUnitsPerMicron]}]

# Build the grid of the top's own cells
# M5 straps follow the tiles' own M5 pattern, so that in the margins and the channel they stay clear of every tile's
# pins. M6 and M8 carry VDD and VSS in pairs, M8 directly over M6. M7 holds no straps, since a third of its tracks
# are reserved; short M7 segments join M6 to M8 once the grid is built.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$m5_pair - 0.24}] -pitch $m5_pitch \
    -offset [expr {$m5_offset - $core_x}]
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_offset - $core_y}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_offset - $core_y}]
add_pdn_stripe -grid top -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset [expr {2.0 - $core_x}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_cut_pitch

# Put M8 straps over the tiles' M6 straps, one grid for each orientation
dict for {orient offsets} $tile_strap_offset {
    lassign $offsets vdd_offset vss_offset
    set name tile_[string tolower $orient]
    define_pdn_grid -macro -name $name -cells bary_tile -orient $orient -voltage_domains CORE -halo {0 0 0 0}
    if {$vdd_offset < $vss_offset} {
        add_pdn_stripe -grid $name -layer M8 -width $tile_strap_width -pitch $tile_strap_pitch -offset $vdd_offset \
            -spacing [expr {$vss_offset - $vdd_offset - $tile_strap_width}] -starts_with POWER
    } else {
        add_pdn_stripe -grid $name -layer M8 -width $tile_strap_width -pitch $tile_strap_pitch -offset $vss_offset \
            -spacing [expr {$vdd_offset - $vss_offset - $tile_strap_width}] -starts_with GROUND
    }
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch $m8_cut_pitch
}

# Reach the SRAMs' M4 supply pins with M5 straps
define_pdn_grid -macro -name sram -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.24 -pitch 1.44 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
