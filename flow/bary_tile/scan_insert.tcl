# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}
puts "Scan insertion: [llength $plain_flops] flops"

# Replace each flop by its scan twin under the same name
# SDFH has the clock, data and QN pins of DFFHQN. The scan input stays open until the flops have a place.
foreach inst $plain_flops {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan insertion: no scan twin $scan_name for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "scan insertion: $left flops without a scan twin are left"
}
