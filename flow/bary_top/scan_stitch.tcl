# Top scan chain stitching

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_chains 8
set strips 3
set asynchronous_ports {rst_n ring_rst_n}

# Place the cells once, since every pin is fixed and the flow skipped this placement
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^SDFH} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The flop or input port behind a pin, through buffers and inverters
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# What a flop's output reaches through buffers and inverters: the flops on their data pin, the tile rows, and the
# count of other readers
proc readers_of {inst} {
    set flops {}
    set rows {}
    set others 0
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        incr others [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set reader [$iterm getInst]
            set master [[$reader getMaster] getName]
            if {[is_repeater $reader]} {
                lappend nets [[$reader findITerm Y] getNet]
            } elseif {[is_flop $reader] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $reader
            } else {
                if {$master eq "bary_tile" && [regexp {gen_tile\\?\[(\d+)\\?\]} [$reader getName] -> tile]} {
                    lappend rows [expr {$tile / 8}]
                }
                incr others
            }
        }
    }
    list [lsort -unique $flops] [lsort -unique $rows] $others
}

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

# Sort the flops by clock
set domain [dict create]
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        if {![dict exists $domain $inst]} {
            error "scan stitching: [$inst getName] is on neither clk nor ring_clk"
        }
        lappend flops $inst
    }
}

# Pair each synchronizer's first stage with its second, so that a chain takes the pair whole and no chain ends on
# a first stage
set second_of [dict create]
set rows_of [dict create]
foreach inst $flops {
    lassign [readers_of $inst] readers rows others
    dict set rows_of $inst $rows
    lassign [source_of [$inst findITerm D]] kind source
    set foreign [expr {($kind eq "port" && $source in $asynchronous_ports) ||
        ($kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])}]
    if {$foreign && [llength $readers] == 1 && $others == 0 &&
        [dict get $domain [lindex $readers 0]] eq [dict get $domain $inst]} {
        dict set second_of $inst [lindex $readers 0]
    }
}
puts "Scan stitching: [llength $flops] flops, [dict size $second_of] synchronizers"

# Give each unit the row that it feeds
# A flop whose output reaches the tiles of one row alone, such as a row's launch register, heads that row's chains.
# The others feed both rows through the shared queues and the scheduler, and go to the row beside them.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set seconds [dict values $second_of]
set units {}
foreach inst $flops {
    if {$inst in $seconds} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lassign [$inst getLocation] x y
    set rows [lsort -unique [concat {*}[lmap member $members {dict get $rows_of $member}]]]
    if {[llength $rows] == 1} {
        set row [lindex $rows 0]
    } else {
        set row [expr {$y < $middle ? 0 : 1}]
    }
    dict lappend units [list $row [dict get $domain $inst]] [list $x $y $members]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Cut units sorted by one coordinate into parts of about equal flop count
proc cut {units index parts} {
    set units [lsort -integer -index $index $units]
    set total [flop_count $units]
    set result {}
    set part {}
    set count 0
    foreach unit $units {
        lappend part $unit
        incr count [llength [lindex $unit 2]]
        if {$count * $parts >= $total * ([llength $result] + 1) && [llength $result] < $parts - 1} {
            lappend result $part
            set part {}
        }
    }
    lappend result $part
    return $result
}

# Order a band's units in strips from south to north, alternately west to east and east to west
# With an odd count of strips the chain ends on the east side, towards the tile that it enters.
proc serpentine {units strips} {
    set order {}
    set eastward 1
    foreach strip [cut $units 1 $strips] {
        set strip [lsort -integer -index 0 $strip]
        if {!$eastward} {
            set strip [lreverse $strip]
        }
        lappend order {*}$strip
        set eastward [expr {!$eastward}]
    }
    return $order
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

proc flops_of {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 2]
    }
    return $flops
}

# Insert a chain of flops between a top scan input and the west tile's scan input
# SDFH has only QN, so every stage of a chain inverts.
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
    set previous $port_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
        }
    }
    $tile_pin connect $previous
    puts "Scan chain $port: [llength $flops] top flops ahead of [$tile getName]"
}

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch each row's core chains by band, each band beside the tile pin that its chain enters, and its ring chain
# Chain c of row r starts at scan_in[9r + c] and enters the row's west tile at its scan_in[c].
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
