# Timing ECO of release 1.4 on the top of release 1.3

# Time the routed top as sign-off does: its constraints, its parasitics and the tile views written from them
# The results folder holds the sign-off constraints of the functional mode as the stage's SDC, so load_design
# reads no flow constraints.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -corner slow $::env(TOP_TIMING_PARASITICS)/SS.spef
read_spef -corner fast $::env(TOP_TIMING_PARASITICS)/FF.spef

proc report_eco {title} {
    set figures {}
    foreach kind {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    }
    puts [format "timing eco %s: worst setup %.2f ps, worst hold %.2f ps" $title {*}$figures]
}

proc path_slack {kind scene args} {
    set paths [find_timing_paths {*}$args -path_delay $kind -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    get_property [lindex $paths 0] slack
}

# The next slower threshold voltage of a cell, or nothing
proc slower_master {master} {
    foreach {from to} {SL L L R} {
        if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" slower]} {
            return $slower
        }
    }
    return ""
}

report_eco start
report_checks -path_delay min -scenes fast -group_path_count 8 -format end
report_checks -path_delay max -scenes slow -group_path_count 8 -format end

# Swap cells on short paths to a slower threshold voltage
# A swap keeps the cell's footprint, pins and wires, so the parasitics stay valid and nothing is routed again.
# Each round takes the ends under the hold margin at the fast corner and swaps, on each end's path, the cell whose
# swap gains most hold while every path through it keeps the setup floor at the slow corner.
set hold_margin $::env(TOP_TIMING_HOLD_MARGIN)
set setup_floor $::env(TOP_TIMING_SETUP_FLOOR)
set swapped {}
set first_master {}
for {set round 1} {$round <= $::env(TOP_TIMING_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack]
    puts "timing eco round $round: [llength $ends] ends under $hold_margin ps of hold"
    if {![llength $ends]} {
        break
    }
    set changes 0
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set hold [path_slack min fast -to $endpoint]
        if {$hold >= $hold_margin} {
            continue
        }
        set best ""
        set best_gain 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_property $inst ref_name]
            set slower [slower_master $cell]
            set name [get_full_name $inst]
            if {$slower eq "" || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $cell] || [regexp -nocase {clk|clock} $name]} {
                continue
            }
            replace_cell $name $slower
            set gain [expr {[path_slack min fast -to $endpoint] - $hold}]
            set setup [path_slack max slow -through $pin]
            replace_cell $name $cell
            if {$setup >= $setup_floor && $gain > $best_gain} {
                set best $name
                set best_gain $gain
                set best_master $slower
                set best_setup $setup
            }
        }
        if {$best eq ""} {
            puts [format "timing eco round %d: %s at %.2f ps has no cell left to swap" $round [get_full_name $endpoint] $hold]
            continue
        }
        set from [get_property [get_cells $best] ref_name]
        replace_cell $best $best_master
        if {![dict exists $first_master $best]} {
            dict set first_master $best $from
        }
        dict set swapped $best $best_master
        incr changes
        puts [format "timing eco round %d: %s from %s to %s for %s, hold %.2f ps gains %.2f ps, setup through it %.2f ps" \
            $round $best $from $best_master [get_full_name $endpoint] $hold $best_gain $best_setup]
    }
    if {!$changes} {
        break
    }
}

report_eco final
report_checks -path_delay min -scenes fast -group_path_count 8 -format end
report_checks -path_delay max -scenes slow -group_path_count 8 -format end
foreach name [dict keys $swapped] {
    set pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    report_checks -through $pin -path_delay min -scenes fast -format end
    report_checks -through $pin -path_delay max -scenes slow -format end
}

# List the swaps, and the removed, moved and added cells, which are none
set swap_file [open $::env(RESULTS_DIR)/5_timing_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
    puts $swap_file "$name [dict get $first_master $name] [dict get $swapped $name]"
}
close $swap_file
set changed_file [open $::env(RESULTS_DIR)/5_timing_changed.txt w]
puts $changed_file "# threshold swaps alone: no cell added, removed or moved"
close $changed_file
puts "timing eco: [dict size $swapped] cells swapped to a slower threshold voltage"
orfs_write_db $::env(RESULTS_DIR)/5_timing.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_timing.sdc
