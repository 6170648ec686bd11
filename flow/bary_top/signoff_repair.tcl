# Last repair of the functional ECO, on sign-off's own parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_eco.sdc
set block [ord::get_db_block]

# Only threshold swaps, which keep every cell's place and wires
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_ECO_SDC)
read_spef -corner slow $::env(TOP_ECO_SIGNOFF_PARASITICS)/SS.spef
read_spef -corner fast $::env(TOP_ECO_SIGNOFF_PARASITICS)/FF.spef

proc report_repair {title} {
    set figures {}
    foreach kind {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $kind]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    }
    puts [format "signoff repair %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title {*}$figures]
}

report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_repair read
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $::env(TOP_ECO_SIGNOFF_SETUP_MARGIN) \
    -verbose
report_repair swapped
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast

orfs_write_db $::env(RESULTS_DIR)/5_eco_signoff.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_signoff.sdc
