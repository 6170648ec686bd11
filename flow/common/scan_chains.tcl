# Scan chain procedures

# Place the cells once, since every pin is fixed and the flow skipped this placement
proc place_once {block} {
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
# Tile instances are named gen_tile[n], eight to a row, and a tile level has none.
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
            if {[is_repeater $reader]} {
                lappend nets [[$reader findITerm Y] getNet]
            } elseif {[is_flop $reader] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $reader
            } else {
                if {[[$reader getMaster] getName] eq "bary_tile" &&
                    [regexp {gen_tile\\?\[(\d+)\\?\]} [$reader getName] -> tile]} {
                    lappend rows [expr {$tile / 8}]
                }
                incr others
            }
        }
    }
    list [lsort -unique $flops] [lsort -unique $rows] $others
}

# The clock of every register, and the scan flops of the block in its order of instances
proc register_clocks {clocks} {
    set domain [dict create]
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domain [sta::sta_to_db_inst $cell] $clock
        }
    }
    return $domain
}

proc scan_flops {block domain} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            if {![dict exists $domain $inst]} {
                error "scan stitching: [$inst getName] is on none of the clocks [lsort -unique [dict values $domain]]"
            }
            lappend flops $inst
        }
    }
    return $flops
}

# Pair each synchronizer's first stage with its second
# A chain takes the pair whole, so that the first stage feeds only its second stage and no chain ends on it. A first
# stage takes a reset pin or a signal of the other clock and feeds one flop of its own clock and nothing else. A
# register that takes held data from the other clock feeds logic, and is stitched like any other.
proc synchronizer_pairs {flops domain asynchronous_ports} {
    set second_of [dict create]
    foreach inst $flops {
        lassign [source_of [$inst findITerm D]] kind source
        set clock [dict get $domain $inst]
        set foreign [expr {($kind eq "port" && $source in $asynchronous_ports) ||
            ($kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne $clock)}]
        if {!$foreign} {
            continue
        }
        lassign [readers_of $inst] readers rows others
        if {[llength $readers] == 1 && $others == 0 && [dict get $domain [lindex $readers 0]] eq $clock} {
            dict set second_of $inst [lindex $readers 0]
        }
    }
    return $second_of
}

# The units that a chain takes whole, each at its first flop's place: {x y members}
proc scan_units {flops second_of} {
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
        lappend units [list $x $y $members]
    }
    return $units
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

proc flops_of {units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 2]
    }
    return $flops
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

# Link flops into a chain behind a net, and return the net of the last scan output
# SDFH has only QN, so every stage of a chain inverts.
proc link_chain {block previous flops} {
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
        }
    }
    return $previous
}
