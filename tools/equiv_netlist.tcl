# Netlist of a layout database

read_db $::env(EQUIV_ODB)

# Leave out cells with supply pins alone (taps, fill, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
puts "netlist: leaving out the masters [lsort $physical]"

write_verilog -remove_cells $physical $::env(EQUIV_VERILOG)
