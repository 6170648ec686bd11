# Tile constraints

source /opt/signoff/sdc.tcl

# Mode
# The sign-off modes set tile_mode to func or shift before they read this file. The flow reads it as it stands, with
# scan_en and test_mode free, so that shift paths get hold repair too. Times are in ps and loads in fF, the units of
# the ASAP7 libraries.
if {![info exists tile_mode]} {
    set tile_mode flow
}

# Clocks
if {$tile_mode eq "shift"} {
    set core_period 5000
    set ring_period 5000
} else {
    set core_period 694
    set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
if {$tile_mode eq "func"} {
    # Functional mode holds the scan enable and the reset bypass off.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$tile_mode eq "shift"} {
    # Scan shift holds every scan flop on its scan input and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# A row hop is a register in one tile to a register in the next, so each hop port gets half the core period outside
# the tile (347 ps). The result port gets the top's own 278 ps plus 30 ps for the port buffer and wire in the top
# between the tile's south edge and the block edge (308 ps). Ring ports get half the ring period (5000 ps). In shift
# every port gets 40% of its clock's period (2000 ps). Min budgets are 0 from the mean clock arrival.
if {$tile_mode eq "shift"} {
    set hop_budget [expr {0.4 * $core_period}]
    set result_budget [expr {0.4 * $core_period}]
    set ring_budget [expr {0.4 * $ring_period}]
} else {
    set hop_budget [expr {0.5 * $core_period}]
    set result_budget [expr {278 + 30}]
    set ring_budget [expr {0.5 * $ring_period}]
}

# Core clock ports
# Scan chains 0 to 7 hold core flops and hop from tile to tile like the packets. Chain 8 holds the ring flops.
set core_clock [at_mean_arrival clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set hop_inputs [get_ports [concat {pkt_in_* credit_in[*]} $core_scan_inputs]]
set hop_outputs [get_ports [concat {pkt_out_* credit_out[*]} $core_scan_outputs]]
set_input_delay {*}$core_clock -max $hop_budget $hop_inputs
set_input_delay {*}$core_clock -min 0 $hop_inputs
set_output_delay {*}$core_clock -max $hop_budget $hop_outputs
set_output_delay {*}$core_clock -min 0 $hop_outputs

set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$core_clock -max $result_budget $result_inputs
set_input_delay {*}$core_clock -min 0 $result_inputs
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Ring clock ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_fwd_in_* ring_ret_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_fwd_out_* ring_ret_out_* scan_out[8]}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Crossings and asynchronous inputs
# clk and ring_clk are asynchronous. Every signal between them passes a two-flop synchronizer or is held stable while
# the other side samples it, so its delay is only bounded to one core period and hold is not checked.
set_max_delay 694 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 694 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Reset pins
# The reset pins come from registers of the top on the same clocks, but they enter the tile's own synchronizers, so
# their setup is only bounded to one core period. Hold is checked from a zero delay like any port's. The zero -max in
# the functional mode only completes the ports' delays, and the bound governs. The flow leaves it out, because with
# test_mode free a reset pin reaches res_valid through the bypass, and the tree's latency would count against that
# bound. In shift test_mode bypasses the synchronizers, and each reset pin is timed as a port of its clock.
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
if {$tile_mode eq "shift"} {
    set_input_delay {*}$core_clock -max $hop_budget [get_ports rst_n]
    set_input_delay {*}$ring_clock -max $ring_budget [get_ports ring_rst_n]
} else {
    if {$tile_mode eq "func"} {
        set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
        set_input_delay {*}$ring_clock -max 0 [get_ports ring_rst_n]
    }
    set_max_delay 694 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
}

# Test pins
# scan_en and test_mode change only between scan loads and are static while the tile runs. In the flow, where no
# case analysis holds them, their setup into either clock domain is bounded to one core period like the reset pins',
# which also gives scan_en a buffer tree, and hold is checked from a zero delay. The sign-off modes hold both by case
# analysis.
if {$tile_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_clock -min 0 $test_inputs
    set_max_delay 694 -ignore_clock_latency -from $test_inputs
}
