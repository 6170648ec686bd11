# Leakage of the top's own cells at TT

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libraries/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$version.lib.gz
    }
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $libraries/fakeram_256x64.lib
read_liberty $::env(TOP_TILE_TYPICAL_LIB)
read_verilog $::env(TOP_LEAKAGE_NETLIST)
link_design bary_top

# Report leakage alone by group: the SRAMs' typical view gives the macro group, and the tiles' view none
set_power_activity -global -activity 0 -duty 0.5
with_output_to_variable report { report_power -digits 9 }
foreach group {Sequential Combinational Macro} {
    if {![regexp "\n$group +\\S+ +\\S+ +(\\S+)" $report -> watts]} {
        error "leakage: no $group row in the power report"
    }
    dict set leakage $group [expr {$watts * 1e6}]
}
puts [format "leakage %s at TT: %.2f uW in the top's cells (%.2f sequential, %.2f combinational), %.1f uW in the SRAMs" \
    $::env(TOP_LEAKAGE_NAME) [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational]}] \
    [dict get $leakage Sequential] [dict get $leakage Combinational] [dict get $leakage Macro]]
