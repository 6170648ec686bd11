# Reset fix of release 1.3, as a functional ECO on the released top of release 1.2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/clock_arrival.tcl
source $::env(TOP_FLOW_DIR)/tile_margins.tcl
source $::env(TOP_FLOW_DIR)/../common/scan_chains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(RESULTS_DIR)/5_reset.spef

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set ::clock_tree_built 1

proc read_eco_constraints {} {
    read_constraints $::env(TOP_ECO_TILE_SETUP_CREDIT)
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
    puts [format "reset eco %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title {*}$figures]
}

# Each cell's master without its threshold voltage, its place and its width, and each net's pins
proc layout_record {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
        dict set cells [$inst getName] [list $master [$inst getLocation] [[$inst getMaster] getWidth]]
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

# Legalize the new and widened cells alone, unroute each net whose pins changed or whose cells moved or changed, and
# route
proc route_changes {cells_before nets_before} {
    set block [ord::get_db_block]
    set cells_now [lindex [layout_record] 0]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [lindex [dict get $cells_before $name] 1] eq [lindex [dict get $cells_now $name] 1] &&
            [lindex [dict get $cells_now $name] 2] <= [lindex [dict get $cells_before $name] 2]} {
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
    puts "reset eco: [dict size $touched] nets changed, $unrouted of them unrouted"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_reset_eco_drc.rpt
    if {![design_is_routed]} {
        error "reset eco: the design has unrouted nets"
    }
}

# Commands of the patch that the cone search writes
# A new flop is made the scan twin of the flop that synthesis chose, of the same threshold voltage, at once.
proc eco_add_cell {master name sequential} {
    if {$sequential} {
        if {![regsub {^DFFHQN} $master SDFH master]} {
            error "reset eco: $name is a $master, which has no scan twin"
        }
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "reset eco: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "reset eco: the layout has a cell $name already"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::eco_names $name
    if {$sequential} {
        lappend ::eco_flops $name
    }
    foreach supply {VDD VSS} {
        set iterm [$inst findITerm $supply]
        if {$iterm ne "NULL"} {
            $iterm connect [$::block findNet $supply]
        }
    }
}

proc eco_new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    } elseif {![dict exists $::eco_nets $name]} {
        error "reset eco: the layout has a net $name already"
    }
    dict set ::eco_nets $name 1
    return $net
}

proc eco_output_net {inst pin} {
    set found [$::block findInst $inst]
    if {$found eq "NULL"} {
        error "reset eco: no cell $inst in the database"
    }
    set iterm [$found findITerm $pin]
    if {$iterm eq "NULL"} {
        error "reset eco: no pin $inst/$pin in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "rst_out_[incr ::eco_count]"]
        $iterm connect $net
    }
    return $net
}

proc eco_constant {level} {
    set name "rst_tie_[incr ::eco_count]"
    eco_add_cell [expr {$level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $name 0
    set net [odb::dbNet_create $::block "${name}_net"]
    [[$::block findInst $name] findITerm [expr {$level ? "H" : "L"}]] connect $net
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "reset eco: no pin $inst/$pin"
    }
    $iterm connect $net
}

# New flops join the leaf net of a released flop of their clock beside their logic
proc eco_connect_clock {inst pin clock} {
    set reference [dict get {clk u_tile_enable.ack$_DFF_P_ ring_clk tile_ring_rst_n$_DFF_P_} $clock]
    set found [$::block findInst $reference]
    if {$found eq "NULL"} {
        error "reset eco: no clock reference $reference"
    }
    [[$::block findInst $inst] findITerm $pin] connect [[$found findITerm CLK] getNet]
}

proc eco_reconnect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "reset eco: no pin $inst/$pin"
    }
    lappend ::eco_released [$iterm getNet]
    lappend ::eco_moved_inputs $inst
    $iterm disconnect
    $iterm connect $net
}

# Timing of the released top on the flow's extraction, against which the ECO's is read
read_eco_constraints
extract $spef
read_eco_constraints
report_eco released
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast

# Slack of each released endpoint near zero, to find the paths that the ECO's routing takes slack from
# The router may reroute released nets beside the new wires, and a longer wire on a path of release 1.1's pick took
# 12 ps from the credit counters on the flow's extraction (run R2).
proc endpoint_slacks {kind limit} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $kind -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
    }
    return $slacks
}

proc degraded_ends {kind base limit} {
    set found {}
    foreach end [find_timing_paths -path_delay $kind -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        set before [expr {[dict exists $base $name] ? [dict get $base $name] : $limit}]
        if {$slack < $before - $::env(TOP_RESET_LOSS_TOLERANCE)} {
            lappend found [list $name $slack $before $end]
        }
    }
    return $found
}

# Combinational cells on the data part of an end's worst path
proc data_path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
            if {[llength $cells]} {
                break
            }
            continue
        }
        lappend cells $inst
    }
    return [lsort -unique $cells]
}

set base_setup [endpoint_slacks max $::env(TOP_RESET_SETUP_WATCH)]
set base_hold [endpoint_slacks min $::env(TOP_RESET_HOLD_WATCH)]
puts "reset eco: [dict size $base_setup] released setup ends and [dict size $base_hold] hold ends watched"
remove_fillers
lassign [layout_record] cells_before nets_before
set released $cells_before
global_route -start_incremental

# Build the new logic and flops
set eco_names {}
set eco_flops {}
set eco_nets {}
set eco_released {}
set eco_moved_inputs {}
set eco_count 0
source $::env(TOP_RESET_PATCH)
puts "reset eco: [llength $eco_names] cells added, [llength $eco_flops] of them flops, [llength $eco_released] inputs\
    moved to new logic"
if {[llength $eco_flops] != $::env(TOP_RESET_NEW_FLOPS)} {
    error "reset eco: the patch adds [llength $eco_flops] flops, not $::env(TOP_RESET_NEW_FLOPS)"
}

# Sweep the released logic that no longer drives anything, back from the inputs that left it
set swept {}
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
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set nets $next
}
puts "reset eco: [llength $swept] released cells swept: [lsort $swept]"
set eco_cells [lmap name $eco_names { $block findInst $name }]
set new_flops [lmap name $eco_flops { $block findInst $name }]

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
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "reset eco: [$inst getName] has no place"
    }
}

# Link each clock's new flops, in order of location, into a chain right after the nearest released flop of their
# clock whose scan output goes straight to the next flop's scan input
# At the head of chain 8, next to the scan input port, the link from the new ring_clk flops to the released head
# ran 94 um from one SDFHx1 and broke the slew limit (run R4).
proc scan_successors {inst} {
    set found {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_flop [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    return $found
}

set domain [register_clocks {clk ring_clk}]
set groups {}
foreach unit [scan_units $new_flops {}] {
    dict lappend groups [dict get $domain [lindex $unit 2 0]] $unit
}
dict for {clock units} $groups {
    set flops [flops_of [serpentine $units 1]]
    lassign [[lindex $flops 0] getLocation] x y
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || $inst in $new_flops || ![dict exists $domain $inst] ||
            [dict get $domain $inst] ne $clock || [llength [scan_successors $inst]] != 1} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "reset eco: no released $clock flop to link the new flops after"
    }
    set successor [lindex [scan_successors $best] 0]
    set last_net [link_chain $block [[$best findITerm QN] getNet] $flops]
    $successor disconnect
    $successor connect $last_net
    puts "reset eco: [llength $flops] $clock flops linked after [$best getName] and ahead of\
        [[$successor getInst] getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the first"
}

# Scan enable from the nearest released scan flop's enable net
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach other [$block getInsts] {
        if {![is_flop $other] || $other in $new_flops} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    puts "reset eco: [$inst getName] takes scan enable from [$enable getName] of [$best getName]"
}

# Every flop is a scan flop with its scan input and enable
set open 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] || ([is_flop $inst] &&
        ([[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"))} {
        incr open
    }
}
if {$open} {
    error "reset eco: $open flops have no scan input or enable"
}

# Legalize the new cells with every released cell held, and route the changed nets
# As in release 1.1, each new cell keeps sites free on either side and stays out of the box beside the scheduler at
# the mouth of the central channel, where the router met obstructed tracks. Packed among the released cells there,
# the new wires drew the router into rerouting released nets of the pick, which took up to 12 ps from the credit
# counters (runs R2 and R3).
read_eco_constraints
estimate_parasitics -placement
report_eco placed
set_placement_padding -instances $eco_cells -left $::env(TOP_RESET_PADDING) -right $::env(TOP_RESET_PADDING)
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_RESET_KEEPOUT) x1 y1 x2 y2
set keepout [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $keepout
set_placement_padding -instances $eco_cells -left 0 -right 0

# Buffer the new logic's long nets for slew, with every other cell and net held
# An AND gate of the ring output's reset took its inputs over 34 um and broke the slew limit (run R4).
proc hold_others {free} {
    set names {}
    foreach inst $free {
        dict set names [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set touches 0
        foreach iterm [$net getITerms] {
            if {[dict exists $names [[$iterm getInst] getName]]} {
                set touches 1
                break
            }
        }
        if {!$touches} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

set held [hold_others $eco_cells]
estimate_parasitics -placement
repair_design -verbose
foreach object $held {
    $object setDoNotTouch 0
}
report_eco "placed and buffered"
route_changes $cells_before $nets_before
filler_placement $::env(FILL_CELLS)
global_connect
extract $spef
read_eco_constraints
report_eco routed
orfs_write_db $::env(RESULTS_DIR)/5_reset_grafted.odb

# Released ends that lost slack on the routed ECO; those that lost setup and now stand below the floor are repaired
proc report_degraded {title} {
    set ::degraded {}
    foreach kind {max min} base [list $::base_setup $::base_hold] \
        limit [list $::env(TOP_RESET_SETUP_WATCH) $::env(TOP_RESET_HOLD_WATCH)] {
        foreach item [degraded_ends $kind $base $limit] {
            lassign $item name slack before end
            puts [format "reset eco %s: %s %s lost %.1f ps, %.1f ps from %.1f ps" $title \
                [dict get {max setup min hold} $kind] $name [expr {$before - $slack}] $slack $before]
            lappend ::degraded [list $kind $name $slack $before $end]
        }
    }
}
report_degraded routed

# Repair only the new cells, the released cells whose inputs moved, what the new flops feed, and the combinational
# cells of the released setup paths that lost slack, with every other cell held
# Hold repair on released ends is left out: at the res_ready ports it strings buffers that sign-off does not need
# (run S1).
set free [concat $eco_cells [lmap name [lsort -unique $eco_moved_inputs] { $block findInst $name }]]
set setup_goal $::env(TOP_RESET_SETUP_MARGIN)
foreach item $degraded {
    lassign $item kind name slack before end
    if {$kind eq "max" && $slack < $::env(TOP_RESET_SETUP_FLOOR)} {
        lappend free {*}[data_path_cells $end]
        set setup_goal [expr {max($setup_goal, min($before, $::env(TOP_RESET_SETUP_FLOOR)))}]
    }
}
puts "reset eco: setup repair aims at [format %.1f $setup_goal] ps"
set nets [lmap inst $new_flops { [$inst findITerm QN] getNet }]
set seen {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            lappend free $inst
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
set free_names {}
foreach inst $free {
    dict set free_names [$inst getName] 1
}
set eco_held {}
foreach inst [$block getInsts] {
    if {![dict exists $free_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend eco_held $inst
    }
}
set eco_held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set touches 0
    foreach iterm [$net getITerms] {
        if {[dict exists $free_names [[$iterm getInst] getName]]} {
            set touches 1
            break
        }
    }
    if {!$touches} {
        $net setDoNotTouch 1
        lappend eco_held_nets $net
    }
}
puts "reset eco: [llength $eco_held] cells and [llength $eco_held_nets] nets held, [dict size $free_names] cells free"
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast

# Worst slack of the paths through the new cells' outputs and into the new flops
# The flow's extraction puts some released paths below zero where sign-off's meets them (the credit counters' setup,
# the res_ready ports' hold), so repair is judged on the new logic alone, and it may change only free cells.
proc new_logic_slack {kind} {
    set worst 1e30
    foreach inst $::eco_cells {
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set name [$iterm getMTerm]
            if {!([$iterm isOutputSignal] || ([$inst getName] in $::eco_flops && [$name getName] eq "D"))} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[$name getName]"]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

foreach inst $new_flops {
    report_checks -through [$inst findITerm D] -path_delay max -scenes slow -format end
    report_checks -through [$inst findITerm D] -path_delay min -scenes fast -format end
}
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
    set setup [new_logic_slack max]
    set hold [new_logic_slack min]
    set lost 0
    foreach item $degraded {
        if {[lindex $item 0] eq "max" && [lindex $item 2] < $::env(TOP_RESET_SETUP_FLOOR)} {
            incr lost
        }
    }
    puts [format "reset eco round %d: new logic's setup %.1f ps, hold %.1f ps; %d released setup ends lost slack" \
        $round $setup $hold $lost]
    if {$setup >= $::env(TOP_RESET_SETUP_MARGIN) && $hold >= $::env(TOP_RESET_HOLD_MARGIN) && !$lost} {
        break
    }
    remove_fillers
    lassign [layout_record] round_cells round_nets
    global_route -start_incremental
    if {$setup < $::env(TOP_RESET_SETUP_MARGIN) || $lost} {
        repair_timing -setup -setup_margin $setup_goal -sequence "size,vt_swap" -skip_size_down \
            -match_cell_footprint -verbose
    }
    if {$hold < $::env(TOP_RESET_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(TOP_RESET_HOLD_MARGIN) -skip_cell_moves -verbose
    }
    report_eco "round $round repaired"
    route_changes $round_cells $round_nets
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract $spef
    read_eco_constraints
    report_eco "round $round routed"
    report_degraded "round $round"
}
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_eco final
puts [format "reset eco final: new logic's setup %.1f ps, hold %.1f ps" [new_logic_slack max] [new_logic_slack min]]
foreach inst $eco_held {
    $inst setDoNotTouch 0
}
foreach net $eco_held_nets {
    $net setDoNotTouch 0
}

# List the released cells that the ECO removed or moved, and the flops that it adds to released clock nets, each
# with its reason
set changed {}
dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "removed $name"
    } elseif {[$inst getLocation] ne [lindex $record 1]} {
        lappend changed "moved $name"
    }
}
foreach name $eco_flops {
    lappend changed "added $name"
}
set changed_file [open $::env(RESULTS_DIR)/5_reset_changed.txt w]
puts $changed_file [join [lsort -index 1 $changed] \n]
close $changed_file
puts "reset eco: [llength $changed] cells listed as removed, moved or added"
orfs_write_db $::env(RESULTS_DIR)/5_reset.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_reset.sdc
