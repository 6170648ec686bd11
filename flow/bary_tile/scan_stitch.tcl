# Scan chain stitching

set block [ord::get_db_block]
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

# The flops whose data pin a flop's output reaches through buffers and inverters, and the count of other readers
proc readers_of {inst} {
    set flops {}
    set others 0
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            incr others
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set reader [$iterm getInst]
            if {[is_repeater $reader]} {
                lappend nets [[$reader findITerm Y] getNet]
            } elseif {[is_flop $reader] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $reader
            } else {
                incr others
            }
        }
    }
    list [lsort -unique $flops] $others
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

# Pair each synchronizer's first stage with its second
# A chain takes the pair whole, so that the first stage feeds only its second stage and no chain ends on it. A first
# stage takes a reset pin or a signal of the other clock and feeds one flop of its own clock and nothing else. A
# register that takes held data from the other clock feeds logic, and is stitched like any other.
set second_of [dict create]
foreach inst $flops {
    lassign [source_of [$inst findITerm D]] kind source
    set foreign [expr {($kind eq "port" && $source in $asynchronous_ports) ||
        ($kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])}]
    if {!$foreign} {
        continue
    }
    lassign [readers_of $inst] readers others
    if {[llength $readers] == 1 && $others == 0 && [dict get $domain [lindex $readers 0]] eq [dict get $domain $inst]} {
        dict set second_of $inst [lindex $readers 0]
    }
}
puts "Scan stitching: [llength $flops] flops, [dict size $second_of] synchronizers"

# Build the units that a chain takes whole, each at its first flop's place
set seconds [dict values $second_of]
set units {ring {} core {}}
foreach inst $flops {
    if {$inst in $seconds} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lassign [$inst getLocation] x y
    set kind [expr {[dict get $domain $inst] eq "ring_clk" ? "ring" : "core"}]
    dict lappend units $kind [list $x $y $members]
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

# Order a band in strips from south to north, alternately west to east and east to west
proc serpentine {units strips} {
    set order {}
    set eastward 1
    foreach strip [cut $units 1 $strips] {
        set strip [lsort -integer -index 0 $strip]
        if {!$eastward} {
            set strip [lreverse $strip]
        }
        foreach unit $strip {
            lappend order {*}[lindex $unit 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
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
# SDFH has only QN, so every stage of a chain inverts.
proc stitch {block chain flops} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
        }
    }

    # Drive the scan output from the last flop through a buffer, in place of the RTL's constant
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    if {$driver ne "NULL"} {
        set old [$driver getNet]
        $driver disconnect
        set tie [odb::dbNet_create $block "scan_out_unread_$chain"]
        $driver connect $tie
        remove_unread $tie
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "Scan chain $chain: [llength $flops] flops"
}

# Stitch the core chains by band and the ring chain across the tile
# Core flops form chains 0 to 7, one to each of eight bands from south to north, each beside its own pins. Ring flops
# form chain 8.
set chain 0
foreach band [cut [dict get $units core] 1 $core_chains] {
    stitch $block $chain [serpentine $band $strips]
    incr chain
}
stitch $block $chain [serpentine [dict get $units ring] 1]
