# Scan for the tile enable register, as a test ECO on the released top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/clock_arrival.tcl
source $::env(TOP_FLOW_DIR)/tile_margins.tcl
source $::env(TOP_FLOW_DIR)/../common/scan_chains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(RESULTS_DIR)/5_scan.spef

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
    puts [format "scan eco %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title {*}$figures]
}

# Record each cell's master without its threshold voltage, its place and its width, and each net's pins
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
# A cell that is no wider than before stays where it is, so that a cell given a smaller size keeps its place.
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
    puts "scan eco: [dict size $touched] nets changed, $unrouted of them unrouted"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_scan_eco_drc.rpt
    if {![design_is_routed]} {
        error "scan eco: the design has unrouted nets"
    }
}

read_eco_constraints
remove_fillers
lassign [layout_record] cells_before nets_before
set released $cells_before
global_route -start_incremental

# Find the flops that are on no chain
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}
puts "scan eco: [llength $plain] flops on no chain"
if {[llength $plain] != $::env(TOP_SCAN_NEW_FLOPS)} {
    error "scan eco: found [llength $plain] flops on no chain, not $::env(TOP_SCAN_NEW_FLOPS)"
}

# Replace each by its scan twin of the same threshold voltage, under its name and at its place
set new_flops {}
foreach inst $plain {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan eco: no scan twin $scan_name for $name"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
    lappend new_flops $scan_inst
}

# Sort the new flops by clock, pair the synchronizer stages, and order each clock's flops by location
set domain [register_clocks {clk ring_clk}]
set second_of [synchronizer_pairs $new_flops $domain {rst_n ring_rst_n}]
puts "scan eco: [dict size $second_of] synchronizers among the new flops"
set groups {}
foreach unit [scan_units $new_flops $second_of] {
    dict lappend groups [dict get $domain [lindex $unit 2 0]] $unit
}

# Find the first flop of a chain behind its scan input port
proc chain_head {block port} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[is_repeater $inst]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "scan eco: no scan flop behind $port"
}

# Put a clock's new flops at the head of a chain: the port's net takes the first, and the released head follows the
# last
set heads [dict create clk $::env(TOP_SCAN_CLK_CHAIN) ring_clk $::env(TOP_SCAN_RING_CHAIN)]
dict for {clock units} $groups {
    set port "scan_in\[[dict get $heads $clock]\]"
    set head [chain_head $block $port]
    set head_net [$head getNet]
    set flops [flops_of [serpentine $units $::env(TOP_SCAN_STRIPS)]]
    set last_net [link_chain $block $head_net $flops]
    $head disconnect
    $head connect $last_net
    puts "scan eco: [llength $flops] $clock flops at the head of $port, ahead of [[$head getInst] getName]"
}

# Give the new flops scan enable from buffers of their own on the nearest scan enable net
# Each buffer takes a group of at most 32, as the released tree does, and adds one load to a released net.
proc nearest_enable_net {block x y exclude} {
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [lsearch -exact $exclude $inst] >= 0} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    [$best findITerm SE] getNet
}

set microns [$block getDbUnitsPerMicron]
set enable_buffers {}
dict for {clock units} $groups {
    set flops [flops_of $units]
    set parts [expr {([llength $flops] + 31) / 32}]
    foreach part [cut $units 1 $parts] {
        set members [flops_of $part]
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set source [nearest_enable_net $block $x $y $new_flops]
        set name "scan_enable_eco_[llength $enable_buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster $::env(TOP_SCAN_ENABLE_BUFFER)] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach pin {VDD VSS} {
            [$buffer findITerm $pin] connect [$block findNet $pin]
        }
        foreach inst $members {
            [$inst findITerm SE] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend enable_buffers $buffer
        puts "scan eco: $name drives [llength $members] $clock flops from [$source getName]"
    }
}

# Check that every flop is a scan flop with its scan input and enable
set open 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] || ([is_flop $inst] &&
        ([[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"))} {
        incr open
    }
}
if {$open} {
    error "scan eco: $open flops have no scan input or enable"
}

# Find the logic of release 1.1 and what it reaches: its cells, the new flops, and the fan-in and fan-out of both
# back and on to registers, macros and ports
proc is_stop {inst} {
    expr {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]}
}

proc functional_eco_cone {block new_flops} {
    set cone {}
    set inputs {}
    set outputs {}
    set start $new_flops
    foreach inst [$block getInsts] {
        if {[string match eco_* [$inst getName]]} {
            lappend start $inst
        }
    }
    foreach inst $start {
        dict set cone [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                lappend inputs $net
            }
        }
    }
    while {[llength $inputs]} {
        set next {}
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] || [dict exists $cone [$inst getName]]} {
                    continue
                }
                dict set cone [$inst getName] 1
                if {![is_stop $inst]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set inputs $next
    }
    while {[llength $outputs]} {
        set next {}
        foreach net $outputs {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [dict exists $cone [$inst getName]]} {
                    continue
                }
                dict set cone [$inst getName] 1
                if {![is_stop $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set outputs $next
    }
    return $cone
}

# Give the released cells off that logic their size of release 1.0, where it fits in their place
# Release 1.1's placed repair resized them for margin on placed wires. Their thresholds come back later, on
# sign-off's parasitics, so their paths return to release 1.0's cells. A cell that was wider in release 1.0 keeps
# its size, since legalizing it would move its neighbours.
set released_masters {}
set def [open $::env(TOP_SCAN_RELEASED_DEF)]
set components 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set released_masters $name $master
    }
}
close $def
set cone [functional_eco_cone $block $new_flops]
set cone_file [open $::env(RESULTS_DIR)/5_scan_cone.txt w]
puts $cone_file [join [lsort [dict keys $cone]] \n]
close $cone_file
set sized 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master] ||
        ![dict exists $released_masters $name]} {
        continue
    }
    set then [dict get $released_masters $name]
    if {[regsub {_ASAP7_75t_\w+$} $then {}] eq [regsub {_ASAP7_75t_\w+$} $master {}]} {
        continue
    }
    if {[dict exists $cone $name]} {
        incr kept
        continue
    }
    set then_master [$db findMaster [regsub {_ASAP7_75t_\w+$} $then {}][regexp -inline {_ASAP7_75t_\w+$} $master]]
    set location [$inst getLocation]
    if {$then_master eq "NULL" || [$then_master getWidth] > [[$inst getMaster] getWidth] ||
        ![$inst swapMaster $then_master]} {
        incr kept
        continue
    }

    # Keep the cell's lower left corner, which a swap moves in a flipped row
    $inst setLocation {*}$location
    incr sized
}
puts "scan eco: [dict size $cone] cells on release 1.1's logic and its paths, $sized released cells off them back to\
    their size of release 1.0, $kept resized cells kept"

# Legalize the new cells with every other cell held, and route the changed nets
read_eco_constraints
estimate_parasitics -placement
report_eco stitched
route_changes $cells_before $nets_before
filler_placement $::env(FILL_CELLS)
global_connect
extract $spef
read_eco_constraints
report_eco routed

# Repair only the paths of the new flops, their links and their loads, with every other cell held
proc hold_released {cells} {
    set free {}
    foreach inst $cells {
        dict set free [$inst getName] 1
    }
    set ::eco_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_held $inst
        }
    }
    puts "scan eco: [llength $::eco_held] cells held, [dict size $free] free"
}

# Free the new flops, their enable buffers and the logic that the new flops feed, on to registers and ports
set free [concat $new_flops $enable_buffers]
set nets {}
foreach inst $new_flops {
    lappend nets [[$inst findITerm QN] getNet]
}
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
hold_released $free
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
    remove_fillers
    lassign [layout_record] round_cells round_nets
    global_route -start_incremental
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(TOP_SCAN_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(TOP_SCAN_SETUP_MARGIN) -sequence "size,vt_swap" -skip_size_down \
            -match_cell_footprint -verbose
    }

    # Repair hold only where it misses: hold repair put 87 buffers on result outputs that met hold already (run S2)
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(TOP_SCAN_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(TOP_SCAN_HOLD_MARGIN) -skip_cell_moves -verbose
    }
    report_eco "round $round repaired"
    route_changes $round_cells $round_nets
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract $spef
    read_eco_constraints
    report_eco "round $round routed"
}
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_eco final
foreach inst $eco_held {
    $inst setDoNotTouch 0
}

# List the released cells that the ECO moved or removed, each with its reason: the new scan flops, and the others
set scan_names [lmap inst $new_flops { $inst getName }]
set changed {}
dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "removed $name"
    } elseif {$name in $scan_names} {
        lappend changed "scan $name"
    } elseif {[$inst getLocation] ne [lindex $record 1]} {
        lappend changed "moved $name"
    }
}
set changed_file [open $::env(RESULTS_DIR)/5_scan_changed.txt w]
puts $changed_file [join [lsort -index 1 $changed] \n]
close $changed_file
puts "scan eco: [llength $changed] released cells removed or moved"
orfs_write_db $::env(RESULTS_DIR)/5_scan.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_scan.sdc
