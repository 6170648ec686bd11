# Top scan chain stitching

source $::env(TOP_FLOW_DIR)/../common/scan_chains.tcl

set block [ord::get_db_block]
set core_chains 8
set strips 3
place_once $block

# Find the tiles at the west end of each row
set west_tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bary_tile" && [regexp {gen_tile\\?\[(0|8)\\?\]} [$inst getName] -> tile]} {
        dict set west_tiles [expr {$tile / 8}] $inst
    }
}
if {[dict size $west_tiles] != 2} {
    error "scan stitching: found [dict size $west_tiles] of the two west tiles"
}

# Sort the flops by clock and pair the synchronizer stages
set domain [register_clocks {clk ring_clk}]
set flops [scan_flops $block $domain]
set second_of [synchronizer_pairs $flops $domain {rst_n ring_rst_n}]
puts "Scan stitching: [llength $flops] flops, [dict size $second_of] synchronizers"

# Give each unit the row that it feeds
# A flop whose output reaches the tiles of one row alone, such as a row's launch register, heads that row's chains.
# The others feed both rows through the shared queues and the scheduler, and go to the row beside them.
set rows_of [dict create]
foreach inst $flops {
    dict set rows_of $inst [lindex [readers_of $inst] 1]
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set units {}
foreach unit [scan_units $flops $second_of] {
    lassign $unit x y members
    set rows [lsort -unique [concat {*}[lmap member $members {dict get $rows_of $member}]]]
    if {[llength $rows] == 1} {
        set row [lindex $rows 0]
    } else {
        set row [expr {$y < $middle ? 0 : 1}]
    }
    dict lappend units [list $row [dict get $domain [lindex $members 0]]] $unit
}

# Take out of a list of units the one nearest a tile pin whose flops drive no tile pin
# That unit ends the chain, so that its flop drives the tile's scan input and no other tile pin, and a launch
# register's link to its tile stays a launch link alone.
proc take_last {units_name pin rows_of} {
    upvar $units_name units
    lassign $pin x y
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
        set rows [concat {*}[lmap member [lindex $unit 2] {dict get $rows_of $member}]]
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {![llength $rows] && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        return {}
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    return [list $unit]
}

# Insert a chain of flops between a top scan input and the west tile's scan input
proc stitch {block port tile pin flops} {
    set port_net [[$block findBTerm $port] getNet]
    set tile_pin [$tile findITerm $pin]
    if {$port_net eq "NULL" || [$tile_pin getNet] ne $port_net} {
        error "scan stitching: $port does not drive [$tile getName]/$pin"
    }
    if {![llength $flops]} {
        return
    }
    $tile_pin disconnect
    $tile_pin connect [link_chain $block $port_net $flops]
    puts "Scan chain $port: [llength $flops] top flops ahead of [$tile getName]"
}

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch each row's core chains by band, each band beside the tile pin that its chain enters, and its ring chain
# Chain c of row r starts at scan_in[9r + c] and enters the row's west tile at its scan_in[c]. With an odd count of
# strips each chain ends on the east side of its band, towards the tile that it enters.
dict for {row tile} $west_tiles {
    set core_units [expr {[dict exists $units [list $row clk]] ? [dict get $units [list $row clk]] : {}}]
    set pins {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend pins [list $chain [pin_centre $tile "scan_in\[$chain\]"]]
    }
    set pins [lsort -integer -index {1 1} $pins]
    set last {}
    foreach pin $pins {
        dict set last [lindex $pin 0] [take_last core_units [lindex $pin 1] $rows_of]
    }
    foreach band [cut $core_units 1 $core_chains] pin $pins {
        set chain [lindex $pin 0]
        stitch $block "scan_in\[[expr {9 * $row + $chain}]\]" $tile "scan_in\[$chain\]" \
            [flops_of [concat [serpentine $band $strips] [dict get $last $chain]]]
    }
    set ring_units [expr {[dict exists $units [list $row ring_clk]] ? [dict get $units [list $row ring_clk]] : {}}]
    set ring_last [take_last ring_units [pin_centre $tile "scan_in\[8\]"] $rows_of]
    stitch $block "scan_in\[[expr {9 * $row + 8}]\]" $tile "scan_in\[8\]" \
        [flops_of [concat [serpentine $ring_units $strips] $ring_last]]
}

# Check that every flop has its scan input
set open 0
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "scan stitching: $open flops are left off the chains"
}
