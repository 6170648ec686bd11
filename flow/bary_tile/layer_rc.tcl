# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the database's cut layers the platform's via resistance
# The extraction of routed wires takes a via's resistance from the technology, which has none, while sign-off's
# extraction counts it. Without it the clock trunks read several picoseconds fast, and hold repair falls short.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000}]
    }
}
close $handle
