# Port timing of a level, from its model or from its netlist

proc fail {text} {
    puts "FAIL liberty_ports: $text"
    exit 1
}

set view $::env(HANDOFF_VIEW)
set inputs [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_SDC)]]
if {$view eq "model"} {
    lappend inputs $::env(HANDOFF_MODEL) $::env(HANDOFF_WRAPPER)
} else {
    lappend inputs $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Read the libraries, and the model in its wrapper or the netlist with its parasitics
suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
if {$view eq "model"} {
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design $::env(HANDOFF_DESIGN)_model
} else {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_DESIGN)
    read_spef $::env(HANDOFF_SPEF)
}

# Take the clocks, case analysis, drivers and loads from the standalone constraints
# Port delays, uncertainty and exceptions stay out, so that each port's slack measures its arcs alone. Both views
# get the derates, as the model gets them where it is placed.
set kept {create_clock set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate}
set source [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set clocks {}
foreach line [split $text \n] {
    regexp {^\s*(\S*)} $line -> command
    if {$command in $kept} {
        eval $line
    } elseif {$command in {set_input_delay set_output_delay}} {
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
        regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port
        dict set clocks $command $port $clock
    }
}

# Time each input from a zero delay at its port, then each output against a zero delay at its port
set report [open $::env(HANDOFF_OUT) w]
foreach {command unset kind} {set_input_delay unset_input_delay input set_output_delay unset_output_delay output} {
    if {![dict exists $clocks $command]} {
        continue
    }
    dict for {port clock} [dict get $clocks $command] {
        $command 0 -clock [get_clocks $clock] [get_ports $port]
    }
    dict for {port clock} [dict get $clocks $command] {
        set period [get_property [get_clocks $clock] period]
        set late [get_property [get_ports $port] slack_max]
        set early [get_property [get_ports $port] slack_min]
        puts $report [join [list $kind $port $clock $period $late $early] \t]
    }
    dict for {port clock} [dict get $clocks $command] {
        $unset -clock [get_clocks $clock] [get_ports $port]
    }
}
close $report
puts "liberty_ports: wrote $::env(HANDOFF_OUT)"
