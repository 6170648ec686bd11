# Clock arrival at the tiles' registers against the top's

# Read the insertion delay of a rising clock behind a tile clock pin from the tile's Liberty at the given input slew
# It is the mean of the early and the late clock tree path, interpolated in the slew.
proc tile_insertion {lib pin slew} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock arrival: no pin $pin in $lib"
    }
    set body [string range $text $start [expr {$start + 20000}]]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;(.*?)\}\\s*\}" $body -> group]} {
            error "clock arrival: no $kind on $pin in $lib"
        }
        if {![regexp "cell_rise\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]+)\"\\)" $group -> template values]} {
            error "clock arrival: no cell_rise in the $kind of $pin in $lib"
        }
        regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
        set slews [split $index ,]
        set values [split $values ,]
        set i 0
        while {$i < [llength $slews] - 2 && [lindex $slews [expr {$i + 1}]] < $slew} {
            incr i
        }
        set s0 [lindex $slews $i]
        set s1 [lindex $slews [expr {$i + 1}]]
        set v0 [lindex $values $i]
        set v1 [lindex $values [expr {$i + 1}]]
        lappend delays [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Measure the mean arrival of a clock at the tiles' registers in one scene: at each tile pin midway between early
# and late, plus the insertion delay that the tile's view of that corner gives at the pin's slew
# The timer gives a pin's slew over all scenes, so the slow scene takes the largest and the fast one the least.
proc tile_register_arrival {clock scene lib} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "bary_tile"} {
            continue
        }
        set pin "[$inst getName]/$clock"
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock arrival: no arrival at $pin"
        }
        set slew [get_property [get_pins $pin] [expr {$scene eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
        lappend times [expr {($early + $late) / 2 + [tile_insertion $lib $clock $slew]}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Measure how much later the tiles' registers see a clock than the top's registers do, in one scene
proc clock_gap {clock scene} {
    set lib [expr {$scene eq "slow" ? $::env(TOP_TILE_SLOW_LIB) : $::env(TOP_TILE_FAST_LIB)}]
    set tiles [tile_register_arrival $clock $scene $lib]
    set top [mean_clock_arrival $clock $scene]
    puts [format "clock arrival: %s at the tiles' registers %.1f ps, at the top's %.1f ps (%s)" \
        $clock $tiles $top $scene]
    return [expr {$tiles - $top}]
}

# Find the register clock pins that a root buffer reaches through the tree's buffers, inverters and clock gates
proc root_registers {root} {
    set pins {}
    set nets [list [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDF* $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Measure the mean arrival of a clock at register clock pins in one scene, midway between early and late
proc register_arrival {clock scene pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock arrival: no arrival at $pin"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Measure how much later the tiles' registers see a clock than the top's registers behind one root do
proc root_gap {clock scene root pins} {
    set lib [expr {$scene eq "slow" ? $::env(TOP_TILE_SLOW_LIB) : $::env(TOP_TILE_FAST_LIB)}]
    set tiles [tile_register_arrival $clock $scene $lib]
    set top [register_arrival $clock $scene $pins]
    puts [format "clock arrival: %s at the tiles' registers %.1f ps, behind %s %.1f ps (%s)" \
        $clock $tiles $root $top $scene]
    return [expr {$tiles - $top}]
}
