# Top power grid joins from M6 to M8

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# Put a segment on every twelfth M7 track, which is never one of the reserved ones (every third from the first)
set join_step 12
set join_phase 1

# Cuts stand 78 nm apart, as the V6 spacing rule needs
set cut_pitch 78
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_first [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_first}]
set m7_half [expr {[$m7 getWidth] / 2}]

# Keep each via's pads inside the straps that it joins, or their union is no longer a rectangle
set pad_half 0
foreach via [list $via67 $via78] {
    foreach box [$via getBoxes] {
        set pad_half [expr {max($pad_half, -[$box xMin], [$box xMax])}]
    }
}

# Collect the supply rectangles of one net on one layer, its special wires and the tiles' pins
proc supply_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq [$layer getName]} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "bary_tile"} {
            continue
        }
        set bbox [$inst getBBox]
        set height [expr {[$bbox yMax] - [$bbox yMin]}]
        set mirrored [expr {[$inst getOrient] eq "MX"}]
        if {!$mirrored && [$inst getOrient] ne "R0"} {
            error "pdn joins: tile [$inst getName] is [$inst getOrient], neither R0 nor MX"
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne [$layer getName]} {
                    continue
                }
                set y1 [$box yMin]
                set y2 [$box yMax]
                if {$mirrored} {
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                }
                lappend boxes [list [expr {[$bbox xMin] + [$box xMin]}] [expr {[$bbox yMin] + $y1}] \
                    [expr {[$bbox xMin] + [$box xMax]}] [expr {[$bbox yMin] + $y2}]]
            }
        }
    }
    return $boxes
}

# Join each overlap of M6 and M8 of a net
# M8 lies directly over M6 of the same supply, the top's own straps and the tiles' alike. Each single-track M7
# segment carries a V6 and a V7 cut at each cut position.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set lower [supply_boxes $net $m6]
    set upper [supply_boxes $net $m8]
    set joins 0
    foreach box6 $lower {
        lassign $box6 ax1 ay1 ax2 ay2
        foreach box8 $upper {
            lassign $box8 bx1 by1 bx2 by2
            set x1 [expr {max($ax1, $bx1)}]
            set x2 [expr {min($ax2, $bx2)}]
            set y1 [expr {max($ay1, $by1)}]
            set y2 [expr {min($ay2, $by2)}]
            if {$x2 - $x1 < 2 * $m7_half || $y2 - $y1 < 3 * $cut_pitch} {
                continue
            }
            set middle [expr {($y1 + $y2) / 2}]
            set low [expr {int(ceil(double($x1 + $pad_half - $m7_first) / $m7_pitch))}]
            set high [expr {int(floor(double($x2 - $pad_half - $m7_first) / $m7_pitch))}]
            for {set index $low} {$index <= $high} {incr index} {
                if {$index % $join_step != $join_phase} {
                    continue
                }
                set x [expr {$m7_first + $index * $m7_pitch}]
                odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] $y1 [expr {$x + $m7_half}] $y2 STRIPE
                foreach offset [list -$cut_pitch 0 $cut_pitch] {
                    odb::dbSBox_create $swire $via67 $x [expr {$middle + $offset}] STRIPE
                    odb::dbSBox_create $swire $via78 $x [expr {$middle + $offset}] STRIPE
                }
                incr joins
            }
        }
    }
    puts "pdn joins: $joins M7 segments on $name"
}
