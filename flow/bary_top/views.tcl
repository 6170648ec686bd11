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

# Read the signed-off top and its parasitics
# The hand-off names the DEF that sign-off read and the parasitics extracted from it, as sign-off extracts them.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TOP_VIEW_DEF)
read_spef $::env(TOP_VIEW_SPEF)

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
    puts "views: M7 blocked in [llength $rects] strips beside [llength $reserved] reserved tracks"

    # Find the M9 straps of each supply
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    dict lappend straps [$net getName] [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                        [expr {double([$box xMin] - [$die xMin]) / $micron}] \
                        [expr {double([$box yMin] - [$die yMin]) / $micron}] \
                        [expr {double([$box xMax] - [$die xMin]) / $micron}] \
                        [expr {double([$box yMax] - [$die yMin]) / $micron}]]
                }
            }
        }
    }
    if {[dict size $straps] != 2} {
        error "views: M9 straps found on [dict keys $straps], not on VDD and VSS"
    }

    # Make the M9 straps the supply pins
    # The bumps land on these straps, and the drop limit holds only when the block is fed there, so they replace
    # the strap ends on the west edge as the pins. M9 carries nothing but the straps, so its obstruction goes.
    dict for {supply rects} $straps {
        set pattern "(\n  PIN $supply\n(?:\[^\n\]*\n)*?    PORT\n)(?:\[^\n\]*\n)*?(    END\n  END $supply\n)"
        if {[regsub $pattern $text "\\1      LAYER M9 ;\n[join $rects \n]\n\\2" text] != 1} {
            error "views: no single pin $supply in $lef"
        }
        puts "views: $supply pin on [llength $rects] M9 straps"
    }
    if {[regsub {(\n  OBS\n(?:[^\n]*\n)*?)    LAYER M9 ;\n\s*RECT [^\n]*\n} $text {\1} text] != 1} {
        error "views: no single M9 obstruction in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
}
