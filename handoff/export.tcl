# Hand-off netlist and parasitics

proc fail {text} {
    puts "FAIL export: $text"
    exit 1
}

# Read the signed-off layout
foreach file [concat $::env(HANDOFF_LEFS) [list $::env(HANDOFF_DEF)]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_DESIGN)} {
    fail "the DEF holds [$block getName], not $::env(HANDOFF_DESIGN)"
}

# Leave the cells without signal pins out of the netlist
# Fill, decap, tap and row-end cells carry no logic. The netlist check excuses exactly these masters.
set physical {}
foreach master [lsort -unique [lmap instance [$block getInsts] {$instance getMaster}]] {
    set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} {
        lappend physical [$master getName]
    }
}
puts "export: [llength $physical] masters without signal pins: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "export: wrote $::env(HANDOFF_NETLIST)"

# Set the via resistances of the platform's RC settings
# The platform states them in kilohms for the timer's estimates. The extractor reads ohms per cut from the
# technology's cut layers, which the LEF leaves at zero.
set source [open $::env(HANDOFF_RC_SETTINGS)]
set vias 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            fail "no cut layer $via in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $source
if {!$vias} {
    fail "no via resistance in $::env(HANDOFF_RC_SETTINGS)"
}

# Extract the parasitics of the one RC corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "export: wrote $::env(HANDOFF_SPEF) with $vias via resistances"
