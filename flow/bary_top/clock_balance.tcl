# Clock balance and timing repair

# Read the constraints again, since port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_arrival.tcl

# Delay one root of the top's registers, or the tiles' trunk where those registers are the later ones
# The top's registers must see the clock when the tiles' registers do, so that the paths between them share the
# period evenly. Delay buffers go in front of the early side until the arrivals have moved by the gap. Only the
# top's own root may delay the trunk, since that moves every other root's registers against the tiles as well.
proc delay_chain {clock scene root pins gap} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set root_net [[[$block findInst ${clock}_west_root] findITerm Y] getNet]
    set root_pin [[$block findInst $root] findITerm A]
    if {$gap < 0 && $root ne "${clock}_top_root"} {
        puts [format "clock balance: %s is %.1f ps late against the tiles, and stays so" $root [expr {-$gap}]]
        return
    }
    set direction [expr {$gap > 0 ? 1 : -1}]
    set prefix [regsub {_root$} $root {}]
    set start [root_gap $clock $scene $root $pins]
    set step 20.0
    set moved 0.0
    set added {}
    for {set i 0} {$i < 40} {incr i} {
        # Stop within half a buffer's delay of the gap; the first buffer measures that delay
        if {$direction * ($gap - $moved) < $step / 2} {
            break
        }
        if {$gap > 0} {
            set loads [list $root_pin]
        } else {
            set loads {}
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal] && ![string match "${clock}_*_root" [[$iterm getInst] getName]]} {
                    lappend loads $iterm
                }
            }
        }
        set net [[lindex $loads 0] getNet]
        set location [[[lindex $loads 0] getInst] getLocation]
        set name ${prefix}_balance_$i
        set pins_to_move [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set cells [lmap iterm $loads { [$iterm getInst] getName }]
        unset_dont_touch [get_nets [$net getName]]
        unset_dont_touch [get_cells $cells]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $pins_to_move] \
            -location [list [expr {double([lindex $location 0]) / $microns}] \
            [expr {double([lindex $location 1]) / $microns}]] -buffer_name $name -net_name ${name}_net
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells $cells]
        lappend added $name
        estimate_parasitics -placement
        set last $moved
        set moved [expr {$start - [root_gap $clock $scene $root $pins]}]
        set step [expr {abs($moved - $last)}]
    }
    foreach name $added {
        set_dont_touch [get_cells $name*]
    }
    puts [format "clock balance: %s gap of %.1f ps met with %d delay buffers" $root $gap [llength $added]]
}

# Balance each clock, once the tile's timing views exist
# The gaps are measured on global routes, which price the long wires of the channel as they will be laid. The delay
# buffers are then counted on the placement's estimates, by how far they move the arrivals. The core clock is
# balanced at the slow corner, where setup between the levels binds, and the ring clock at the fast corner, since
# its period leaves only hold between the levels to balance. The top's own root goes first, since it may move the
# trunk.
set balance_scenes {clk slow ring_clk fast}
if {[info exists ::env(TOP_TILE_SLOW_LIB)] && $::env(TOP_TILE_SLOW_LIB) ne ""} {
    set roots {}
    dict for {clock scene} $balance_scenes {
        foreach root [list ${clock}_top_root ${clock}_gate_root] {
            if {[[ord::get_db_block] findInst $root] ne "NULL"} {
                dict set roots $root [list $clock $scene [root_registers $root]]
            }
        }
    }
    dict for {root group} $roots {
        lassign $group clock scene pins
        set_global_routing_layer_adjustment $::env(TOP_ROUTING_LAYERS) 0.25
        set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock $::env(TOP_CLOCK_ROUTING_LAYERS)
        global_route
        estimate_parasitics -global_routing
        set gap [root_gap $clock $scene $root $pins]
        estimate_parasitics -placement
        delay_chain $clock $scene $root $pins $gap
    }
    global_route
    estimate_parasitics -global_routing
    dict for {root group} $roots {
        lassign $group clock scene pins
        puts [format "clock balance: %s gap of %.1f ps left on global routes (%s)" $root \
            [root_gap $clock $scene $root $pins] $scene]
    }
    estimate_parasitics -placement

    # Read the constraints again, since the port budgets follow the moved arrivals
    source $::env(TOP_FLOW_DIR)/tile_margins.tcl
    read_constraints $::env(TOP_CTS_TILE_SETUP_CREDIT)
} else {
    puts "clock balance: no timing view of the tile, so the top's trees stay as built"
}

# Repair timing on the balanced trees
# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars along with the weak logic
# cells. They give more delay for their area than buffers, and the input ports need several each.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
