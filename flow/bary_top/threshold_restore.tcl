# Release 1.0 thresholds on the scan ECO, on sign-off's own parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_scan.odb 5_scan.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_ECO_SDC)
read_spef -corner slow $::env(TOP_SCAN_SIGNOFF_PARASITICS)/SS.spef
read_spef -corner fast $::env(TOP_SCAN_SIGNOFF_PARASITICS)/FF.spef

proc report_repair {title} {
    set figures {}
    foreach kind {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $kind]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    }
    puts [format "threshold restore %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title {*}$figures]
}

proc base_master {name} {
    regsub {_ASAP7_75t_\w+$} $name {}
}

# Fill, decap and tap cells are left as they are
proc is_logic {inst} {
    expr {[[$inst getMaster] getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}
}

# Count the cells of each threshold voltage
proc report_thresholds {title} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_logic $inst] && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    puts [format "threshold restore %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $title $total \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Read the masters of the top of release 1.0
set released {}
set def [open $::env(TOP_SCAN_RELEASED_DEF)]
set components 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set released $name $master
    }
}
close $def
puts "threshold restore: [dict size $released] cells in release 1.0"

# Count the released cells whose master differs from release 1.0, by kind
proc report_changed {title released} {
    set threshold 0
    set size 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![is_logic $inst] || ![dict exists $released $name]} {
            continue
        }
        set now [[$inst getMaster] getName]
        set then [dict get $released $name]
        if {$now eq $then} {
            continue
        } elseif {[base_master $now] eq [base_master $then]} {
            incr threshold
        } else {
            incr size
        }
    }
    puts "threshold restore $title: $threshold released cells on another threshold voltage, $size of another size or kind"
}

report_changed read $released
report_thresholds read
report_repair read

# Read release 1.1's logic and its paths, as the ECO stage found them
set cone {}
set cone_file [open $::env(TOP_SCAN_CONE)]
foreach name [split [read $cone_file] \n] {
    if {$name ne ""} {
        dict set cone $name 1
    }
}
close $cone_file
puts "threshold restore: [dict size $cone] cells on release 1.1's logic and its paths keep their thresholds"

# Give every released cell off those paths back its threshold voltage of release 1.0
# A swap keeps the cell's footprint, pins and wires, so the parasitics stay valid. The new logic's paths keep
# release 1.1's thresholds: with release 1.0's, flat timing on the flow's extraction missed the credit counters
# by 18 ps (run S10), where sign-off's own timing left them 1.9 ps.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_logic $inst] || ![dict exists $released $name] || [dict exists $cone $name]} {
        continue
    }
    set now [[$inst getMaster] getName]
    set then [dict get $released $name]
    if {$now ne $then && [base_master $now] eq [base_master $then]} {
        if {![$inst swapMaster [$db findMaster $then]]} {
            error "threshold restore: cannot swap $name to $then"
        }
        incr restored
    }
}
puts "threshold restore: $restored released cells back on their threshold voltage of release 1.0"
report_changed restored $released
report_thresholds restored
report_repair restored
report_checks -path_delay max -group_path_count 5 -format end -scenes slow

# Swap thresholds only where the paths now miss
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $::env(TOP_SCAN_SIGNOFF_SETUP_MARGIN) \
    -verbose
report_changed swapped $released
report_thresholds swapped
report_repair swapped
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast

# List the released cells that still differ from release 1.0, with the worst path through each
set listing [open $::env(RESULTS_DIR)/5_scan_resized.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_logic $inst] || ![dict exists $released $name] ||
        [[$inst getMaster] getName] eq [dict get $released $name]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
            break
        }
    }
    set endpoint -
    set slack -
    if {$output ne ""} {
        set paths [find_timing_paths -through $output -path_delay max -group_path_count 1]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [format %.1f [get_property $path slack]]
        }
    }
    puts $listing [join [list $name [dict get $released $name] [[$inst getMaster] getName] $endpoint $slack] "\t"]
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/5_scan_signoff.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_scan_signoff.sdc
