# Tile enable register, as a functional ECO on the signed-off top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/clock_arrival.tcl
source $::env(TOP_FLOW_DIR)/tile_margins.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(RESULTS_DIR)/5_eco.spef

# Bar the cells that the flow bars, but for the delay cells that hold repair may use
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Read the released constraints with the tile margins, and the new crossing's
proc read_eco_constraints {setup_credit} {
    read_constraints $setup_credit
    read_sdc $::env(TOP_ECO_SDC)
}

proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_eco {title} {
    set figures {}
    foreach kind {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $kind]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    }
    puts [format "functional eco %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title {*}$figures]
}

# Record each cell's master without its threshold voltage and its place, and each net's pins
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

# Legalize the new and changed cells alone, unroute each net whose pins changed or whose cells moved, and route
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
    puts "functional eco: [dict size $touched] nets changed, $unrouted of them unrouted"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_functional_eco_drc.rpt
    if {![design_is_routed]} {
        error "functional eco: the design has unrouted nets"
    }
}

# Patch commands that the cone script writes
proc eco_add_cell {master name sequential} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "functional eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "functional eco: cannot create $name"
    }
    lappend ::eco_names $name
    foreach name {VDD VSS} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            $iterm connect [$::block findNet $name]
        }
    }
}

proc eco_new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc eco_output_net {inst pin} {
    set found [$::block findInst $inst]
    if {$found eq "NULL"} {
        error "functional eco: no cell $inst in the database"
    }
    set iterm [$found findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: no pin $inst/$pin in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_out_[incr ::eco_count]"]
        $iterm connect $net
    }
    return $net
}

# An input port reaches logic through its input buffer
proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "functional eco: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "functional eco: no input buffer at $port"
}

# Each constant input of the new logic gets a tie cell of its own, placed beside it
proc eco_constant {level} {
    set name "eco_tie_[incr ::eco_count]"
    eco_add_cell [expr {$level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $name 0
    set net [odb::dbNet_create $::block "${name}_net"]
    [[$::block findInst $name] findITerm [expr {$level ? "H" : "L"}]] connect $net
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: no pin $inst/$pin"
    }
    $iterm connect $net
}

# New registers join the leaf net of a register of the same clock next to their logic
proc eco_connect_clock {inst pin clock} {
    set reference [dict get {clk u_scheduler.credit_count[0]$_DFF_P_ ring_clk u_ring.node_valid$_DFF_P_} $clock]
    set net [[[$::block findInst $reference] findITerm CLK] getNet]
    [[$::block findInst $inst] findITerm $pin] connect $net
}

proc eco_reconnect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: no pin $inst/$pin"
    }
    lappend ::eco_released [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# Take the fillers out to make room, record the layout, and let global routing follow the changes
remove_fillers
lassign [layout_record] cells_before nets_before
set released $cells_before
global_route -start_incremental

# Build the new cones and registers
set eco_names {}
set eco_released {}
set eco_count 0
source $::env(TOP_ECO_PATCH)
puts "functional eco: [llength $eco_names] cells added, [llength $eco_released] inputs moved to new logic"

# Sweep the logic that no longer drives anything, back from the inputs that left it
set removed 0
set swept {}
set released_held {}
set nets [lmap net $eco_released { $net getName }]
while {[llength $nets]} {
    set next {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        foreach iterm $drivers {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" ||
                [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set other_loads 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                    incr other_loads
                }
            }
            if {$other_loads} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [[$input getNet] getName]
                }
            }
            lappend swept [$inst getName]
            odb::dbInst_destroy $inst
            incr removed
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set nets $next
}
puts "functional eco: $removed cells swept"
set eco_cells {}
foreach name $eco_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend eco_cells $inst
    }
}

# Place each new cell at the middle of the cells it connects to, a few times over for cells among new cells
foreach pass {1 2 3 4} {
    foreach inst $eco_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$other getAvgXY] ok x y
                if {$ok} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
            set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "functional eco: [$inst getName] has no place"
    }
}

# Legalize the new logic alone, then buffer and repair it on wires estimated from placement
# The cones reach from the SRAM column to the tiles' pins, and their nets come from synthesis unbuffered.
# The cones gather next to the scheduler at the mouth of the central channel, where the first trials left the
# router with shorts between packed cells, so each new cell keeps two sites free on either side.
# The router also met obstructed tracks beside the scheduler at the channel's mouth, so the new cells keep out of
# that box.
proc legalize_new {cells_before} {
    set_placement_padding -instances $::eco_cells -left 2 -right 2
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $::env(TOP_ECO_KEEPOUT) x1 y1 x2 y2
    set keepout [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances $::eco_cells -left 0 -right 0
    odb::dbBlockage_destroy $keepout
}
legalize_new $cells_before

# Hold the released logic away from the new logic's paths, so that repair changes only those paths
# With a margin over the whole design, repair swapped the threshold of about 4,300 released cells.
proc eco_paths {} {
    set related {}
    set nets {}
    set inputs {}
    foreach inst $::eco_cells {
        dict set related [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend nets $net
            } else {
                lappend inputs $net
            }
        }
    }

    # Logic that feeds the new cells, back to registers and ports
    while {[llength $inputs]} {
        set next {}
        foreach net $inputs {
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $related [$inst getName]]} {
                    continue
                }
                dict set related [$inst getName] 1
                if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set inputs $next
    }

    # Logic that the new cells feed, on to registers and ports
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [dict exists $related [$inst getName]]} {
                    continue
                }
                dict set related [$inst getName] 1
                if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $related
}

proc hold_released {} {
    set related [eco_paths]
    set ::eco_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $related [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_held $inst
        }
    }
    set ::eco_held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set free 0
        foreach iterm [$net getITerms] {
            if {[dict exists $related [[$iterm getInst] getName]]} {
                set free 1
                break
            }
        }
        if {!$free} {
            $net setDoNotTouch 1
            lappend ::eco_held_nets $net
        }
    }
    puts "functional eco: [llength $::eco_held] released cells and [llength $::eco_held_nets] nets off the new logic's\
        paths held, [dict size $related] cells free"
}

set eco_held {}
set eco_held_nets {}
if {$::env(TOP_ECO_HOLD_RELEASED)} {
    hold_released
}
set ::clock_tree_built 1
read_eco_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
estimate_parasitics -placement
report_eco placed
repair_design -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_PLACED_SETUP_MARGIN) -skip_size_down -skip_buffer_removal -skip_cell_moves \
    -verbose
report_eco "placed and repaired"

# Route the new logic
route_changes $cells_before $nets_before
filler_placement $::env(FILL_CELLS)
global_connect

# Repair on the extracted wires and route the changes, round by round until both corners meet
extract $spef
read_eco_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
report_eco grafted
orfs_write_db $::env(RESULTS_DIR)/5_eco_grafted.odb
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
# Repair on routed wires only the new logic's paths: the released paths met sign-off at P14, and the flow's
# margins at the tiles' result ports drew thousands of hold buffers there
set eco_cells {}
foreach name $eco_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend eco_cells $inst
    }
}
if {![llength $eco_held]} {
    hold_released
}
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
    remove_fillers
    lassign [layout_record] cells_before nets_before
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence "size,vt_swap" -skip_size_down \
        -match_cell_footprint -verbose
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -skip_cell_moves -verbose
    report_eco "round $round repaired"
    route_changes $cells_before $nets_before
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract $spef
    read_eco_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
    report_eco "round $round routed"
}
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_eco final

# Write the database and its constraints
# List the released cells that the ECO removed or moved, for the sign-off's frozen check
set changed {}
dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $record 1]} {
        lappend changed $name
    }
}
set changed_file [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
puts $changed_file [join [lsort $changed] \n]
close $changed_file
puts "functional eco: [llength $changed] released cells removed or moved"
foreach inst $eco_held {
    $inst setDoNotTouch 0
}
foreach net $eco_held_nets {
    $net setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
