# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(TOP_FLOW_DIR)/clock_arrival.tcl
source $::env(TOP_FLOW_DIR)/tile_margins.tcl
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco.spef

# Bar the cells that the flow bars, but for the delay cells that hold repair may use, as in the tree's repair
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Extract the routed wires and time both corners on them
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Report the worst slacks
proc report_eco {title} {
    set figures {}
    foreach kind {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $kind]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    }
    puts [format "eco %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title {*}$figures]
}

# Record each cell's master without its threshold voltage and its place, and each net's pins
# A change of threshold voltage keeps a cell's footprint and pins, so only the other changes need new wires.
proc layout_record {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
        dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    list $cells $nets
}

# Measure a pin's arrival in one scene, midway between early and late
proc pin_arrival {clock scene pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "eco: no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2}
}

# Find a root's own delay buffers, from the root back to the west root
proc delay_buffers {clock root} {
    set buffers {}
    set inst [[ord::get_db_block] findInst $root]
    while 1 {
        set driver NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver getName] eq "${clock}_west_root"} {
            return $buffers
        }
        lappend buffers $driver
        set inst $driver
    }
}

# Take a buffer out of a clock path, its loads onto its input net
# The tree's cells and nets are held against repair, so the hold is lifted around the change.
proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach object [concat [list $inst $input $output] [lmap iterm $loads { $iterm getInst }]] {
        $object setDoNotTouch 0
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach object [concat [list $input] [lmap iterm $loads { $iterm getInst }]] {
        $object setDoNotTouch 1
    }
}

# Legalize the new and changed cells alone, so that the rest of the routed design stays where it is, then unroute
# each net whose pins changed or whose cells changed size or place, and route these again
proc route_changes {cells_before nets_before} {
    set block [ord::get_db_block]
    set cells_now [lindex [layout_record] 0]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [dict get $cells_now $name]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    lassign [layout_record] cells_after nets_after
    set touched {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict for {name record} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $record} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set unrouted 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "eco: [dict size $touched] nets changed, $unrouted of them unrouted"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
}

# Extract the routed design, then read the constraints, whose port budgets count from the extracted tree
set ::clock_tree_built 1
extract $spef
read_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_eco routed

# Take the fillers out to make room, record the layout, and let global routing follow the changes
remove_fillers
lassign [layout_record] cells_before nets_before
global_route -start_incremental

# Balance each root of the top's registers against the extracted tile clock pins
# The estimates that balanced the trees price the channel's clock wires higher than extraction does, so the tiles'
# registers see the clock earlier than the tree was built for. The delay buffers in front of a root change
# threshold voltage one step at a time, which keeps their footprint and wires, while each step brings the gap
# closer to zero. Where every buffer is already at the fastest voltage and the gap is over half a buffer's delay,
# the buffer next to the root comes out. The scenes are those of the tree's own balance.
set ladder {R L SL}
set balance_scenes {clk slow ring_clk fast}
dict for {clock scene} $balance_scenes {
    foreach root [list ${clock}_top_root ${clock}_gate_root] {
        if {[$block findInst $root] eq "NULL"} {
            continue
        }
        set pins [root_registers $root]
        set gap [root_gap $clock $scene $root $pins]
        set swaps 0
        set removed 0
        while 1 {
            # Slower cells delay the top's registers, where the tiles' see the clock later
            set step [expr {$gap > 0 ? -1 : 1}]
            set buffers [delay_buffers $clock $root]
            set closer 0
            foreach inst $buffers {
                set master [[$inst getMaster] getName]
                regexp {^(.*_ASAP7_75t_)(\w+)$} $master -> stem vt
                set next [expr {[lsearch -exact $ladder $vt] + $step}]
                if {$next < 0 || $next >= [llength $ladder]} {
                    continue
                }
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster $stem[lindex $ladder $next]]
                set moved [root_gap $clock $scene $root $pins]
                if {abs($moved) < abs($gap)} {
                    $inst setDoNotTouch 1
                    set gap $moved
                    incr swaps
                    set closer 1
                } else {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    $inst setDoNotTouch 1
                }
                break
            }
            if {$closer} {
                continue
            }
            if {$step < 0 || ![llength $buffers]} {
                break
            }
            set inst [lindex $buffers 0]
            set delay [expr {[pin_arrival $clock $scene [$inst getName]/Y] - [pin_arrival $clock $scene [$inst getName]/A]}]
            if {-$gap < $delay / 2} {
                break
            }
            remove_delay_buffer $inst
            incr removed
            set gap [root_gap $clock $scene $root $pins]
        }
        puts [format "eco: %s gap of %.1f ps left after %d threshold swaps and %d buffers taken out (%s)" \
            $root $gap $swaps $removed $scene]
    }
}

# Read the constraints again, since the port budgets follow the moved arrivals
read_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
report_eco balanced

# Repair on the extracted wires and route the changes, round by round until both corners meet
for {set round 1} {1} {incr round} {
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
    report_eco "round $round repaired"
    route_changes $cells_before $nets_before

    # Fill the rows again, connect the new cells' supplies and extract again
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract $spef
    read_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
    report_eco "round $round routed"
    if {([sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0) || $round >= $::env(TOP_ECO_ROUNDS)} {
        break
    }
    remove_fillers
    lassign [layout_record] cells_before nets_before
    global_route -start_incremental
}

# Report the repaired design
dict for {clock scene} $balance_scenes {
    foreach root [list ${clock}_top_root ${clock}_gate_root] {
        if {[$block findInst $root] ne "NULL"} {
            puts [format "eco: %s gap of %.1f ps on the repaired design (%s)" $root \
                [root_gap $clock $scene $root [root_registers $root]] $scene]
        }
    }
    puts [format "eco: %s gap of %.1f ps to the mean of the top's registers (%s)" $clock [clock_gap $clock $scene] \
        $scene]
}
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_eco final

# Write the database and its constraints
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
