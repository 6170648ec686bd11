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

# Free the clock gates that case analysis holds open
# OpenSTA turns off a gate's plain clock arc once an enable or test pin is held at 1, because a conditional arc then
# holds, and that arc passes only the falling edge. The registers behind the gate would lose their rising clock, their
# checks and their share of the mean clock arrival, which sign-off keeps. Each such pin is set to don't-care instead,
# once both the clock and the case analysis that holds it are set, and before the constraints measure the arrival.
set freed {}
proc free_clock_gates {args} {
    global freed
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        if {![sta::is_clock $pin]} continue
        set passing {}
        set stopped {}
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set from [$edge from_pin]
            if {[$edge role] ne "combinational" || ![sta::is_clock $from]} continue
            if {![$edge is_disabled_constant]} {
                dict set passing $from 1
            } elseif {[$edge cond] eq ""} {
                dict lappend stopped $from {*}[$edge disabled_constant_pins]
            }
        }
        $edges finish
        dict for {from held} $stopped {
            if {![dict exists $passing $from]} continue
            foreach enable $held {
                if {[sta::pin_sim_logic_value $enable] eq "1"} {
                    set_logic_dc $enable
                    dict set freed [get_full_name $enable] 1
                }
            }
        }
    }
}
foreach command {create_clock set_case_analysis} {
    trace add execution $command leave free_clock_gates
}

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
foreach command {create_clock set_case_analysis} {
    trace remove execution $command leave free_clock_gates
}
puts "write_sdc: $name has [dict size $freed] clock gate pins held at 1 set to don't-care"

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
if {[dict size $freed]} {
    puts $sink "# The [dict size $freed] clock gate pins under set_logic_dc are held at 1 by the case analysis. OpenSTA would"
    puts $sink "# then pass only the falling edge through each gate and leave the registers behind it untimed, which"
    puts $sink "# sign-off times. Expect a warning that the propagated value 1 differs from X on each."
}
puts -nonewline $sink $body
close $sink
puts "write_sdc: wrote $::env(HANDOFF_OUT) with [llength $pins] reference pins"
