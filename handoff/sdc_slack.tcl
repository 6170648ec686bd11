# Worst slacks under a standalone SDC

proc fail {text} {
    puts "FAIL sdc_slack: $text"
    exit 1
}

foreach file [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Read the corner's libraries and the hand-off netlist
suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Read the standalone constraints and the parasitics
# Gated-clock and recovery checks count among the setup and hold checks, as at sign-off.
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Split the worst slack of each side between output ports and other endpoints
foreach side {max min} {
    set worst(port) ""
    set worst(inside) ""
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set kind [expr {[[[$end vertex] pin] is_top_level_port] ? "port" : "inside"}]
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst($kind) eq "" || $slack < $worst($kind)} {
            set worst($kind) $slack
            set where($kind) [get_full_name [[$end vertex] pin]]
        }
    }
    set name [dict get {max setup min hold} $side]
    foreach {kind label} [list inside $name port output_$name] {
        if {$worst($kind) eq ""} {
            puts "SLACK $label none"
        } else {
            puts "SLACK $label [format %.4f $worst($kind)] $where($kind)"
        }
    }
}
