# Clock balance and timing repair

# Read the constraints again, since port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Read the insertion delay behind a tile clock pin from the tile's Liberty at the given input slew
# It is the mean of the min and max clock tree paths, rise and fall, interpolated in the slew.
proc tile_insertion {lib pin slew} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock balance: no pin $pin in $lib"
    }
    set body [string range $text $start [expr {$start + 20000}]]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;(.*?)\}\\s*\}" $body -> group]} {
            error "clock balance: no $kind on $pin in $lib"
        }
        foreach edge {cell_rise cell_fall} {
            regexp "$edge\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]+)\"\\)" $group -> template values
            regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
            set slews [split $index ,]
            set values [split $values ,]
            set i 0
            while {$i < [llength $slews] - 2 && [lindex $slews [expr {$i + 1}]] < $slew} {
                incr i
            }
            set s0 [lindex $slews $i]
            set s1 [lindex $slews [expr {$i + 1}]]
            set v0 [lindex $values $i]
            set v1 [lindex $values [expr {$i + 1}]]
            lappend delays [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
        }
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Measure the mean slow-corner arrival at the tiles' pins of a clock, midway between early and late
proc tile_pin_arrival {clock} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "bary_tile"} {
            continue
        }
        set pin "[$inst getName]/$clock"
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock balance: no arrival at [$inst getName]/$clock"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Measure how much later the tiles' registers see a clock than the top's registers do, at the slow corner
proc clock_gap {clock} {
    set pins_at [tile_pin_arrival $clock]
    set inside [tile_insertion $::env(TOP_TILE_SLOW_LIB) $clock 25]
    set top [mean_clock_arrival $clock slow]
    puts [format "clock balance: %s tile pins at %.1f ps, %.1f ps inside the tiles, top registers at %.1f ps (slow)" \
        $clock $pins_at $inside $top]
    return [expr {$pins_at + $inside - $top}]
}

# Delay the top's tree, or the tiles' trunk where the top's registers are the later ones
# The top's registers must see the clock when the tiles' registers do, so that the paths between them share the
# period evenly. Delay buffers go in front of the early side until the arrivals have moved by the gap.
proc delay_chain {clock gap} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set root_net [[[$block findInst ${clock}_west_root] findITerm Y] getNet]
    set top_pin [[$block findInst ${clock}_top_root] findITerm A]
    set start [expr {[mean_clock_arrival $clock slow] - [tile_pin_arrival $clock]}]
    set direction [expr {$gap > 0 ? 1 : -1}]
    set step 20.0
    set moved 0.0
    set added {}
    for {set i 0} {$i < 40} {incr i} {
        # Stop within half a buffer's delay of the gap; the first buffer measures that delay
        if {$direction * ($gap - $moved) < $step / 2} {
            break
        }
        if {$gap > 0} {
            set loads [list $top_pin]
        } else {
            set loads {}
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal] && $iterm ne $top_pin} {
                    lappend loads $iterm
                }
            }
        }
        set net [[lindex $loads 0] getNet]
        set location [[[lindex $loads 0] getInst] getLocation]
        set name ${clock}_balance_$i
        set pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set cells [lmap iterm $loads { [$iterm getInst] getName }]
        unset_dont_touch [get_nets [$net getName]]
        unset_dont_touch [get_cells $cells]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $pins] \
            -location [list [expr {double([lindex $location 0]) / $microns}] \
            [expr {double([lindex $location 1]) / $microns}]] -buffer_name $name -net_name ${name}_net
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells $cells]
        lappend added $name
        estimate_parasitics -placement
        set last $moved
        set moved [expr {[mean_clock_arrival $clock slow] - [tile_pin_arrival $clock] - $start}]
        set step [expr {abs($moved - $last)}]
    }
    foreach name $added {
        set_dont_touch [get_cells $name*]
    }
    puts [format "clock balance: %s gap of %.1f ps met with %d delay buffers" $clock $gap [llength $added]]
}

# Balance each clock, once the tile's timing views exist
# The gaps are measured on global routes, which price the long wires of the channel as they will be laid. The delay
# buffers are then counted on the placement's estimates, by how far they move the arrivals.
if {[info exists ::env(TOP_TILE_SLOW_LIB)] && $::env(TOP_TILE_SLOW_LIB) ne ""} {
    set_global_routing_layer_adjustment $::env(TOP_ROUTING_LAYERS) 0.25
    set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_ROUTING_LAYERS)
    global_route
    estimate_parasitics -global_routing
    set gaps {}
    foreach clock {clk ring_clk} {
        dict set gaps $clock [clock_gap $clock]
    }
    estimate_parasitics -placement
    dict for {clock gap} $gaps {
        delay_chain $clock $gap
    }
    global_route
    estimate_parasitics -global_routing
    foreach clock {clk ring_clk} {
        puts [format "clock balance: %s gap of %.1f ps left on global routes" $clock [clock_gap $clock]]
    }
    estimate_parasitics -placement
} else {
    puts "clock balance: no timing view of the tile, so the top's trees stay as built"
}

# Repair timing on the balanced trees
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
