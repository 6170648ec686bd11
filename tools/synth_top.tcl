# Top synthesis
#
# Run from the repository root as: gatesyn tools/synth_top.tcl OUT_DIR RTL_DIR [TILE_LIB]
# Writes OUT_DIR/synth.v with its reports. The tile and the SRAMs stay instances; the tile is timed by TILE_LIB once
# its views exist, and else by the synthesis tool's black-box guesses.

lassign $argv out_dir rtl_dir tile_lib
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
file mkdir $out_dir/reports
set_thread_count 4

# Read the slow libraries, LVT first, then the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$tile_lib ne ""} {
    read_liberty $tile_lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Keep to cells that have a scan twin, as in the tile
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Read the design, the tile as a black box
read_rtl -top bary_top -blackbox bary_tile -library_dir $rtl_dir $rtl_dir/bary_pkg.sv $rtl_dir/bary_top.sv

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
read_sdc -read_dir /opt/signoff constraints/bary_top.sdc

# Price the leakier Vt so that SLVT cells stay within the specification's share
set_layout_estimate -figures {leak_price 0.4}

# Synthesize
synthesize -effort high -stages $out_dir/stages

# Report
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_checks -path_count 20 > $out_dir/reports/synth_paths.rpt
write_register_record $out_dir/reports/synth_registers.tsv

# Write the netlist
write_netlist $out_dir/synth.v
