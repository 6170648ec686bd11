# Scan chain stitching

source $::env(TILE_FLOW_DIR)/../common/scan_chains.tcl

set block [ord::get_db_block]
set core_chains 8
set strips 3
place_once $block

# Sort the flops by clock and pair the synchronizer stages
set domain [register_clocks {clk ring_clk}]
set flops [scan_flops $block $domain]
set second_of [synchronizer_pairs $flops $domain {rst_n ring_rst_n}]
puts "Scan stitching: [llength $flops] flops, [dict size $second_of] synchronizers"

# Split the units by clock
set units {ring {} core {}}
foreach unit [scan_units $flops $second_of] {
    set first [lindex $unit 2 0]
    set kind [expr {[dict get $domain $first] eq "ring_clk" ? "ring" : "core"}]
    dict lappend units $kind $unit
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitching: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a driver whose output nothing reads any more, and what drove only it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
    odb::dbNet_destroy $net
}

# Link one chain from its scan input port to its scan output port
proc stitch {block chain flops} {
    set last [link_chain $block [port_net $block "scan_in\[$chain\]"] $flops]

    # Drive the scan output from the last flop through a buffer, in place of the RTL's constant
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    if {$driver ne "NULL"} {
        $driver disconnect
        set tie [odb::dbNet_create $block "scan_out_unread_$chain"]
        $driver connect $tie
        remove_unread $tie
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $out_net
    puts "Scan chain $chain: [llength $flops] flops"
}

# Stitch the core chains by band and the ring chain across the tile
# Core flops form chains 0 to 7, one to each of eight bands from south to north, each beside its own pins. Ring flops
# form chain 8.
set chain 0
foreach band [cut [dict get $units core] 1 $core_chains] {
    stitch $block $chain [flops_of [serpentine $band $strips]]
    incr chain
}
stitch $block $chain [flops_of [serpentine [dict get $units ring] 1]]
