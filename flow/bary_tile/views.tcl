# Tile abstract views

set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_BUILD)/views
if {[info exists ::env(TILE_VIEW_DIR)]} {
    set views $::env(TILE_VIEW_DIR)
}
file mkdir $views

# Read the libraries of one corner
# With several corners loaded, every view would get the slow corner's clock-to-output, which hides hold at the top.
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}

# Read the routed tile and its parasitics
# Release 1.4's views read sign-off's extraction of the corner; the released ones read the flow's.
read_db $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(TILE_VIEW_SPEF)]} {
    read_spef $::env(TILE_VIEW_SPEF)
} else {
    read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints without drivers
# The timing model would count the clock port's driver into every arc.
set source [open $::env(TILE_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $views/bary_tile_views.sdc
set copy [open $sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $sdc

# Write the timing view, and the LEF with the slow corner
write_timing_model -library_name bary_tile_$corner $views/bary_tile_$corner.lib
if {$corner eq "ss" && ![info exists ::env(TILE_VIEW_DIR)]} {
    write_abstract_lef -bloat_occupied_layers $views/bary_tile.lef
}
