# Top floorplan

source $::env(TOP_GEOMETRY)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]

# Find the macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bary_tile"} {
        if {![regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: tile [$inst getName] has no index"
        }
        dict set tiles $index $inst
    } elseif {$master eq "fakeram_256x64"} {
        if {![regexp {gen_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: SRAM [$inst getName] has no index"
        }
        dict set srams $index $inst
    }
}
if {[dict size $tiles] != 16 || [dict size $srams] != 8} {
    error "floorplan: found [dict size $tiles] tiles and [dict size $srams] SRAMs"
}

# Place the tiles
# Tiles 0 to 7 run west to east in the south row, 8 to 15 in the north row, which is mirrored about the x axis so
# that its result pins face the north edge and its clock pins the central channel.
dict for {index inst} $tiles {
    set row [expr {$index / 8}]
    set x [lindex $tile_x [expr {$index % 8}]]
    set y [lindex $tile_y $row]
    set orient [expr {$row ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Place the SRAMs
# One column at the west edge, mirrored about the y axis so that the pins face the logic strip
dict for {index inst} $srams {
    place_macro -macro_name [$inst getName] -location [list $sram_x [lindex $sram_y $index]] -orientation MY -exact
    $inst setPlacementStatus FIRM
}

# Reserve every third M7 track over the whole die for the chip's texture-return bus
# Each reserved track gets a routing blockage of one wire width, which the router honours and nothing draws on.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set m7_half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
set index 0
foreach x [$grid getGridX] {
    if {$index % 3 == 0} {
        odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]
        incr reserved
    }
    incr index
}
puts "floorplan: $reserved of $index M7 tracks reserved"

# Place the west pins at mid-height on M6
# Every second M6 track that clears the top's M6 strap pairs by a track, south to north: the south row's scan
# inputs, the quad port, the core clock and reset in the middle beside the central channel, the ring, the setup
# port and the north row's scan inputs. A pin next to a strap would have to jog at the die edge, where the router
# runs out of room.
proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set west [concat [lreverse [bus scan_in 0 8]] [bus quad_data 0 95] quad_ready quad_valid scan_en rst_n clk \
    ring_clk ring_rst_n test_mode ring_in_valid [bus ring_in_data 0 31] ring_out_valid [bus ring_out_data 0 31] \
    coef_valid coef_ready [bus coef_data 0 127] [bus scan_in 9 17]]
set m6 [$tech findLayer M6]
set clearance [expr {round(($strap_width / 2 + 0.064) * $microns) + [$m6 getWidth] / 2 + [$m6 getSpacing]}]
set centres [list [expr {round($strap_offset * $microns)}] \
    [expr {round(($strap_offset + $strap_width + $strap_spacing) * $microns)}]]
set pitch [expr {round($strap_pitch * $microns)}]
set m6_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
    set clear 1
    foreach centre $centres {
        set distance [expr {($y - $centre) % $pitch}]
        if {$distance < $clearance || $pitch - $distance < $clearance} {
            set clear 0
        }
    }
    if {$clear} {
        lappend m6_tracks $y
    }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set centre 0
foreach y $m6_tracks {
    if {abs($y - $middle) < abs([lindex $m6_tracks $centre] - $middle)} {
        set centre [lsearch -exact $m6_tracks $y]
    }
}
set first [expr {$centre - 2 * [lsearch -exact $west clk]}]
set pin_length 0.192
foreach name $west {
    set y [expr {double([lindex $m6_tracks $first]) / $microns}]
    place_pin -pin_name $name -layer M6 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.032]
    incr first 2
}

# Place each result pin on the die edge straight out from its tile pin, on the same M5 track
set die_top [expr {double([$die yMax]) / $microns}]
proc pin_centre {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "floorplan: the tile has no pin $name"
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {index inst} $tiles {
    set edge_y [expr {$index < 8 ? $pin_length / 2 : $die_top - $pin_length / 2}]
    set names [list res_valid res_ready res_last {*}[bus res_data 0 127]]
    foreach name $names {
        regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
        set port [expr {$bit eq "" ? "$base\[$index\]" : "$base\[[expr {128 * $index + $bit}]\]"}]
        lassign [pin_centre $inst $name] x
        place_pin -pin_name $port -layer M5 -location [list [expr {double($x) / $microns}] $edge_y] \
            -pin_size [list 0.024 $pin_length]
    }
}

# Place the scan outputs on the east edge, on the M4 tracks of the last tiles' scan outputs
set die_east [expr {double([$die xMax]) / $microns}]
foreach {row last} {0 7 1 15} {
    for {set chain 0} {$chain < 9} {incr chain} {
        lassign [pin_centre [dict get $tiles $last] "scan_out\[$chain\]"] x y
        place_pin -pin_name "scan_out\[[expr {9 * $row + $chain}]\]" -layer M4 \
            -location [list [expr {$die_east - $pin_length / 2}] [expr {double($y) / $microns}]] \
            -pin_size [list $pin_length 0.024]
    }
}
