# Top clock trees to the tiles

source $::env(TOP_GEOMETRY)
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]

# Estimate clock wires on M5, where the router lays them
set_wire_rc -clock -layer M5

# Find the tiles by column, south and north
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bary_tile"} {
        regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
        dict lappend columns [expr {$index % 8}] $inst
    }
}

# Create a buffer centred at x, y (um) that drives a new net from the given net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set x0 [expr {round($x * $microns - [$master getWidth] / 2.0)}]
    set y0 [expr {round($y * $microns - [$master getHeight] / 2.0)}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Build each clock's trees on its own line in the central channel
# A west root at the channel's mouth drives the top's own tree and a trunk east along the channel. The trunk ends in
# a binary tree whose eight leaves sit at the tiles' clock pins, one leaf for the two tiles of a column, so that
# every tile pin sees the same buffers and the same wire.
set south_top [expr {[lindex $tile_y 0] + double([[[lindex [dict get $columns 0] 0] getMaster] getHeight]) / $microns}]
set channel_middle [expr {($south_top + [lindex $tile_y 1]) / 2}]
set tile_buffers {}
foreach {clock line} [list clk $channel_middle ring_clk [expr {$channel_middle + 1.08}]] {
    set port_net [[$block findBTerm $clock] getNet]

    # Find the leaves' places over the tiles' clock pins
    set leaf_x {}
    dict for {column insts} $columns {
        set box [[[lindex $insts 0] findITerm $clock] getBBox]
        dict set leaf_x $column [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    }

    # Take the tile pins off the port net, and keep the top's own sinks for their own root
    dict for {column insts} $columns {
        foreach inst $insts {
            [$inst findITerm $clock] disconnect
        }
    }
    set top_sinks [$port_net getITerms]

    # Feed the west root from the port
    set root_x [expr {[lindex $tile_x 0] - 2.0}]
    set root [clock_buffer ${clock}_west_root $trunk_master $root_x $line $port_net]
    lappend tile_buffers ${clock}_west_root

    # Hang the top's own sinks on a root of their own beside the west root, and its clock gates on another
    # The registers behind a gate see the clock a gate and a tree later than the others. With a root of their own,
    # the balance can delay each group apart to the tiles' registers.
    set top_net [clock_buffer ${clock}_top_root $trunk_master [expr {$root_x - 3.0}] $line $root]
    set gate_net NULL
    foreach iterm $top_sinks {
        $iterm disconnect
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            if {$gate_net eq "NULL"} {
                set gate_net [clock_buffer ${clock}_gate_root $trunk_master [expr {$root_x - 6.0}] $line $root]
            }
            $iterm connect $gate_net
        } else {
            $iterm connect $top_net
        }
    }

    # Run the trunk east to the middle of the columns, one repeater every two tile pitches
    set centre [expr {([dict get $leaf_x 3] + [dict get $leaf_x 4]) / 2}]
    set pitch [expr {2 * ([dict get $leaf_x 1] - [dict get $leaf_x 0])}]
    set net $root
    set x $root_x
    set stage 0
    while {$centre - $x > $pitch} {
        set x [expr {$x + $pitch}]
        set net [clock_buffer ${clock}_trunk_$stage $trunk_master $x $line $net]
        lappend tile_buffers ${clock}_trunk_$stage
        incr stage
    }
    set net [clock_buffer ${clock}_centre $trunk_master $centre $line $net]
    lappend tile_buffers ${clock}_centre

    # Branch to halves, quarters and one leaf per column
    foreach half {0 1} {
        set half_x [expr {([dict get $leaf_x [expr {4 * $half}]] + [dict get $leaf_x [expr {4 * $half + 3}]]) / 2}]
        set half_net [clock_buffer ${clock}_half_$half $trunk_master $half_x $line $net]
        lappend tile_buffers ${clock}_half_$half
        foreach quarter {0 1} {
            set first [expr {4 * $half + 2 * $quarter}]
            set quarter_x [expr {([dict get $leaf_x $first] + [dict get $leaf_x [expr {$first + 1}]]) / 2}]
            set quarter_net [clock_buffer ${clock}_quarter_$first $trunk_master $quarter_x $line $half_net]
            lappend tile_buffers ${clock}_quarter_$first
            foreach column [list $first [expr {$first + 1}]] {
                set leaf [clock_buffer ${clock}_leaf_$column $leaf_master [dict get $leaf_x $column] $line \
                    $quarter_net]
                lappend tile_buffers ${clock}_leaf_$column
                foreach inst [dict get $columns $column] {
                    [$inst findITerm $clock] connect $leaf
                }
            }
        }
    }
    puts "clock tree: $clock to 16 tile pins through [llength [lsearch -all -glob $tile_buffers ${clock}_*]] buffers"
}

# Let the tree builder grow only the top's own trees
# It buffers a net behind a clock gate only when that net is named too.
set grown {clk_top_root_net ring_clk_top_root_net}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend grown [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat [list -clk_nets $grown] $::env(CTS_ARGS)]
puts "clock tree: the tree builder grows [llength $grown] nets"

# Keep the tile trees as built
foreach name $tile_buffers {
    set inst [$block findInst $name]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
