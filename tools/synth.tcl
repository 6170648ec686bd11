# Tile synthesis
#
# Run from the repository root as: gatesyn tools/synth.tcl OUT_DIR RTL_DIR
# Writes OUT_DIR/synth.v with its reports.

lassign $argv out_dir rtl_dir
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
file mkdir $out_dir/reports
set_thread_count 4

# Read the slow libraries, LVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Keep to cells that have a scan twin
# DFFHQx4 has Q but no scan twin, and SDFH has only QN, so every register is built on DFFHQN. Scan flops,
# latches, falling-edge and set/reset flops are barred, and clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Read the design
read_rtl -top bary_tile -library_dir $rtl_dir $rtl_dir/bary_pkg.sv $rtl_dir/bary_tile.sv

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
read_sdc -read_dir /opt/signoff constraints/bary_tile.sdc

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
