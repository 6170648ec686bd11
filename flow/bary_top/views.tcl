# Top abstract views

set corner $::env(TOP_VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views

# Read the libraries of one corner
# With several corners loaded, every view would get the slow corner's clock-to-output, which hides hold at the chip.
# The SRAM has a typical view alone, so its cells carry typical delays in every corner's model.
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_liberty $::env(TOP_SRAM_LIB)
read_liberty $::env(TOP_TILE_VIEWS)/bary_tile_$corner.lib

# Read the routed top and its parasitics
read_db $::env(TOP_BUILD)/6_final.odb
read_spef $::env(TOP_BUILD)/6_final.spef

# Read the constraints without drivers
# The timing model would count the clock port's driver into every arc.
set source [open $::env(TOP_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $views/bary_top_views.sdc
set copy [open $sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $sdc

# Write the timing view
write_timing_model -library_name bary_top_$corner $views/bary_top_$corner.lib

# Write the LEF in the slow corner's session alone
if {$corner eq "ss"} {
    set lef $views/bary_top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Find the strips of M7 between the reserved tracks
    # The abstract blocks every layer in use over the whole die, which would also close the tracks that the chip's
    # texture-return bus takes across the block. M7 is blocked again only between the reservation's blockages, one
    # spacing away from each, so a wire on a reserved track keeps its spacing from the block.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend reserved [list [$box xMin] [$box xMax]]
        }
    }
    if {![llength $reserved]} {
        error "views: the final top has no M7 reservation"
    }
    set left [$die xMin]
    set strips {}
    foreach track [lsort -integer -index 0 $reserved] {
        lassign $track low high
        if {$low - $spacing > $left} {
            lappend strips [list $left [expr {$low - $spacing}]]
        }
        set left [expr {$high + $spacing}]
    }
    if {$left < [$die xMax]} {
        lappend strips [list $left [$die xMax]]
    }

    # Replace the M7 obstruction of the LEF by those strips
    set height [expr {double([$die dy]) / $micron}]
    set rects {}
    foreach strip $strips {
        lassign $strip low high
        lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" [expr {double($low - [$die xMin]) / $micron}] \
            [expr {double($high - [$die xMin]) / $micron}] $height]
    }
    set file [open $lef]
    set text [read $file]
    close $file
    set pattern {(\n  OBS\n(?:[^\n]*\n)*?\s*LAYER M7 ;\n)\s*RECT [^\n]*\n}
    if {[regsub $pattern $text "\\1[join $rects \n]\n" text] != 1} {
        error "views: no single M7 obstruction in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "views: M7 blocked in [llength $rects] strips beside [llength $reserved] reserved tracks"
}
