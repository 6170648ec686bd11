# Standalone constraints of one mode and corner

proc fail {text} {
    puts "FAIL write_sdc: $text"
    exit 1
}

set name $::env(HANDOFF_DESIGN)_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_SDC) \
        [list $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF)]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Read the corner's libraries and the signed-off layout
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's sign-off constraints
# They measure the mean clock arrival at the registers of the built tree, so the parasitics come first and the
# tree counts as built. Their file names are relative to the project's root.
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_ROOT)
foreach sdc $::env(HANDOFF_SDC) {
    source $sdc
}
cd $here

# Read the parasitics again
# The arrival measurement leaves each net's reduced model in place, which a later set_load would not reach.
read_spef $::env(HANDOFF_SPEF)
puts "write_sdc: $name worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]],\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Write the constraints as the timer holds them
set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 6 $written
set source [open $written]
set body [read $source]
close $source
file delete $written
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $body]]
set sink [open $::env(HANDOFF_OUT) w]
puts $sink "# $name constraints, standalone"
puts $sink "#"
puts $sink "# Written by handoff/write_sdc.tcl from the sign-off constraints of mode $::env(HANDOFF_MODE) at corner\
    $::env(HANDOFF_CORNER),"
puts $sink "# on the layout that sign-off read ($::env(HANDOFF_RUN))."
puts $sink "# Port delays count from the clock arrival at the reference pins below, each the register nearest the mean"
puts $sink "# clock arrival at this corner. The reasons for each exception are in the project's constraints."
foreach pin $pins {
    regexp {\{([^\}]*)\}} $pin -> label
    puts $sink "#   $label"
}
puts -nonewline $sink $body
close $sink
puts "write_sdc: wrote $::env(HANDOFF_OUT) with [llength $pins] reference pins"
