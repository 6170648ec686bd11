# Flat timing across the top and its tiles

set name $::env(CHECK_NAME)
set corner $::env(CHECK_CORNER)
set flow_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set skew_limit 120.0
set neighbour_limit 20.0

proc finish {passed figure} {
    global name
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
    exit [expr {$passed ? 0 : 1}]
}

proc worst {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 2 }
    if {![regexp {worst slack \S+\s+(-?[0-9.]+)} $text -> slack]} {
        finish 0 "no worst $kind slack in: $text"
    }
    return $slack
}

# Worst slack of the paths between registers and SRAMs, over every path group
proc worst_inside {delay starts ends} {
    with_output_to_variable text {
        report_checks -from $starts -to $ends -path_delay $delay -format end -group_path_count 1 -digits 2
    }
    set slacks [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
        finish 0 "no $delay path between registers"
    }
    return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

# Tile index of a pin inside a tile copy, or nothing
proc tile_of {name} {
    if {[regexp {^gen_tile\\?\[(\d+)\\?\]} $name -> index]} {
        return $index
    }
    return ""
}

# Worst path from a register of one tile into another tile's data input
proc worst_hop {delay starts inputs} {
    set ends [find_timing_paths -from $starts -through $inputs -path_delay $delay -group_path_count 4000 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        set source [tile_of $from]
        set target [tile_of $to]
        if {$source ne "" && $target ne "" && $source != $target} {
            return [format "%.2f ps from %s to %s" [get_property $end slack] $from $to]
        }
    }
    return "none among the [llength $ends] worst paths from the tiles' registers"
}

proc run {} {
    global name corner flow_libraries skew_limit neighbour_limit

    # Check the inputs
    set inputs [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST) $::env(CHECK_TILE_SPEF) $::env(CHECK_TILE_SDC)]
    if {$::env(CHECK_TOP_SPEF) ne ""} {
        lappend inputs $::env(CHECK_TOP_SPEF)
    }
    lappend inputs {*}$::env(CHECK_SDC)
    foreach input $inputs {
        if {![file readable $input] || [file size $input] == 0} {
            finish 0 "missing input $input"
        }
    }

    # Read the cells of one corner, and the SRAM's typical view
    set corner_tag [dict get {ss SS ff FF tt TT} $corner]
    set libraries {}
    foreach vt {R L SL} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libraries $flow_libraries/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$version.lib.gz
        }
        lappend libraries $flow_libraries/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
    }
    lappend libraries $flow_libraries/fakeram_256x64.lib
    foreach library $libraries {
        if {![file readable $library]} {
            finish 0 "missing input $library"
        }
        read_liberty $library
    }
    puts "$name: read the cells at $corner_tag and the SRAM's typical view"

    # Link the top with every tile copy as its own netlist
    read_verilog $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_TILE_NETLIST)
    link_design bary_top
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bary_tile" *] {get_full_name $cell}]]
    if {[llength $tiles] != 16} {
        finish 0 "[llength $tiles] tile instances in $::env(CHECK_TOP_NETLIST), 16 expected"
    }
    puts "$name: linked bary_top from $::env(CHECK_TOP_NETLIST) with 16 copies of $::env(CHECK_TILE_NETLIST)"

    # Read each level's parasitics, the tile's once for every copy
    for {set index 0} {$index < 16} {incr index} {
        read_spef -path "gen_tile\\\[$index\\\].u_tile" $::env(CHECK_TILE_SPEF)
    }
    if {$::env(CHECK_TOP_SPEF) ne ""} {
        read_spef $::env(CHECK_TOP_SPEF)
    }
    puts "$name: parasitics: tile $::env(CHECK_TILE_PARASITICS) ($::env(CHECK_TILE_SPEF)),\
        top $::env(CHECK_TOP_PARASITICS) ($::env(CHECK_TOP_SPEF))"

    # Read the sign-off constraints of the mode, with the built trees
    set ::clock_tree_built 1
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }
    puts "$name: constraints [join $::env(CHECK_SDC) {, }]"

    # Bound the crossings between clk and ring_clk inside the tiles as the tile's own constraints do
    # The top's constraints see each tile as a block, so they leave its inner crossings to the tile's constraints.
    # Their lines are taken from that file as they stand.
    set crossings 0
    set source [open $::env(CHECK_TILE_SDC)]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(set_max_delay|set_false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$} $line]} {
            eval $line
            incr crossings
        }
    }
    close $source
    if {$crossings != 4} {
        finish 0 "$crossings crossing bounds between the clocks in $::env(CHECK_TILE_SDC), 4 expected"
    }
    puts "$name: crossing bounds of the tile from $::env(CHECK_TILE_SDC)"

    # Worst setup and hold over the flat design
    # Port budgets count from the mean clock arrival at the top's own registers, which only the top's sign-off
    # sees, so the flat design is judged on the paths between its registers and SRAMs. Port paths are reported.
    set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set starts [concat [all_registers] $macros]
    set ends [concat $starts $gates]
    set setup [worst_inside max $starts $ends]
    set hold [worst_inside min $starts $ends]
    puts "$name: worst setup slack $setup ps, worst hold slack $hold ps between registers and SRAMs"
    puts "$name: with the ports too, worst setup [worst max] ps and hold [worst min] ps (not judged here)"
    set tile_registers [lsearch -all -inline -regexp [lmap pin [all_registers -clock_pins] {get_full_name $pin}] {^gen_tile}]
    set tile_clock_pins [get_pins $tile_registers]
    set tile_inputs {}
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            if {[get_property $pin direction] eq "input" &&
                ![regexp {/(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} [get_full_name $pin]]} {
                lappend tile_inputs $pin
            }
        }
    }
    puts "$name: worst setup between tiles [worst_hop max $tile_clock_pins $tile_inputs]"
    puts "$name: worst hold between tiles [worst_hop min $tile_clock_pins $tile_inputs]"
    set report $::env(CHECK_OUT)/$name.paths
    report_checks -from $starts -to $ends -path_delay max -group_path_count 20 -format end > $report
    report_checks -from $starts -to $ends -path_delay min -group_path_count 20 -format end >> $report
    report_checks -from $starts -to $ends -path_delay max -fields {input_pin} -format full_clock_expanded >> $report
    report_checks -from $starts -to $ends -path_delay min -fields {input_pin} -format full_clock_expanded >> $report
    report_checks -path_delay max -group_path_count 5 -format end >> $report
    report_checks -path_delay min -group_path_count 5 -format end >> $report
    puts "$name: worst paths in $report"

    # Clock arrival at every rising-edge register, midway between early and late
    set skews {}
    foreach clock {clk ring_clk} {
        set low ""
        set high ""
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
                continue
            }
            set arrival [expr {($early + $late) / 2.0}]
            if {$low eq "" || $arrival < $low} {
                set low $arrival
                set low_pin [get_full_name $pin]
            }
            if {$high eq "" || $arrival > $high} {
                set high $arrival
                set high_pin [get_full_name $pin]
            }
            incr count
        }
        if {!$count} {
            finish 0 "no timed register clock pins on $clock"
        }
        set skew [expr {$high - $low}]
        dict set skews $clock $skew
        puts [format "%s: %s at %d register clock pins: %.1f ps (%s) to %.1f ps (%s), skew %.1f ps against %.0f" \
            $name $clock $count $low $low_pin $high $high_pin $skew $skew_limit]
    }

    # Clock arrival at each tile's clk pin, as at the first cell behind it
    set pin_arrival {}
    foreach tile $tiles {
        set arrival ""
        foreach pin [get_pins -of_objects [get_nets "$tile/clk"]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            set here [expr {($early + $late) / 2.0}]
            if {$arrival eq "" || $here < $arrival} {
                set arrival $here
            }
        }
        if {$arrival eq ""} {
            finish 0 "no cell behind $tile/clk"
        }
        regexp {gen_tile\[(\d+)\]} $tile -> index
        dict set pin_arrival $index $arrival
    }
    set neighbour 0.0
    set neighbour_pair ""
    foreach row {0 8} {
        for {set index $row} {$index < $row + 7} {incr index} {
            set difference [expr {abs([dict get $pin_arrival $index] - [dict get $pin_arrival [expr {$index + 1}]])}]
            if {$difference > $neighbour} {
                set neighbour $difference
                set neighbour_pair "tiles $index and [expr {$index + 1}]"
            }
        }
    }
    puts [format "%s: tile clk pins from %.1f to %.1f ps, neighbours differ by %.1f ps at most (%s) against %.0f" $name \
        [tcl::mathfunc::min {*}[dict values $pin_arrival]] [tcl::mathfunc::max {*}[dict values $pin_arrival]] \
        $neighbour $neighbour_pair $neighbour_limit]

    # Judge
    set faults {}
    if {$setup < 0} {
        lappend faults "setup"
    }
    if {$hold < 0} {
        lappend faults "hold"
    }
    dict for {clock skew} $skews {
        if {$skew > $skew_limit} {
            lappend faults "$clock skew"
        }
    }
    if {$neighbour >= $neighbour_limit} {
        lappend faults "neighbour skew"
    }
    finish [expr {![llength $faults]}] [format "setup %s ps, hold %s ps, skew clk %.1f ps and ring_clk %.1f ps (limit 120),\
        neighbour tiles %.1f ps (limit 20)%s; parasitics of the tile %s, of the top %s" $setup $hold \
        [dict get $skews clk] [dict get $skews ring_clk] $neighbour \
        [expr {[llength $faults] ? ", failing [join $faults {, }]" : ""}] $::env(CHECK_TILE_PARASITICS) \
        $::env(CHECK_TOP_PARASITICS)]
}

# Fail on any error of the tools, with the message
if {[catch run message]} {
    finish 0 "stopped: [lindex [split $message \n] 0]"
}
