# Netlist and estimated parasitics from a DEF

set flow_platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
set stem $::env(CHECK_STEM)
foreach input [concat [list $def] $::env(CHECK_MACRO_LEFS)] {
    if {![file readable $input]} {
        puts "FAIL netlist: missing input $input"
        exit 1
    }
}
file mkdir [file dirname $stem]

# Read the technology, the cells and the macros
read_lef $flow_platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
    read_lef $lef
}
foreach vt {R L SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $flow_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$version.lib.gz
    }
    read_liberty $flow_platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $flow_platform/lib/NLDM/fakeram_256x64.lib
read_def $def
puts "netlist: read $def"

# Write the netlist without the cells that only fill rows, and the parasitics that the placement gives
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $stem.v
source $flow_platform/setRC.tcl
estimate_parasitics -placement -spef_file $stem.spef
puts "netlist: wrote $stem.v and $stem.spef"
