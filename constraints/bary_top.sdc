# Vitoria-BARY top constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The sign-off modes set top_mode and hold scan_en
# and test_mode by case analysis ahead of this file. The flow reads it alone, with both pins free, so that shift paths
# get hold repair as well.
if {![info exists ::top_mode]} {
    set ::top_mode flow
}

# Core clock
if {$::top_mode eq "shift"} {
    set core_period 5000
} else {
    set core_period 694
}
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock
if {$::top_mode eq "shift"} {
    set ring_period 5000
} else {
    set ring_period 10000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated clocks once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view alone, so its own delays carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Static and asynchronous ports are bounded by set_max_delay alone, which ignores clock latency, so their delays
# count from the clock edge at the pin and not from the registers' mean arrival.
set core_static [list -clock clk]
set ring_static [list -clock ring_clk]

# Budget per interface
if {$::top_mode eq "shift"} {
    set quad_budget [expr {0.4 * $core_period}]
    set coef_budget [expr {0.4 * $core_period}]
    set result_budget [expr {0.4 * $core_period}]
    set ring_budget [expr {0.4 * $ring_period}]
} else {
    set quad_budget 312
    set coef_budget 347
    set result_budget 278
    set ring_budget 5000
}

# Quads from the rasterizer
set_input_delay {*}$core_outside -max $quad_budget [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core_outside -max $quad_budget [get_ports quad_ready]
set_output_delay {*}$core_outside -min 0 [get_ports quad_ready]

# Coefficients from triangle setup
set_input_delay {*}$core_outside -max $coef_budget [get_ports {coef_valid coef_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {coef_valid coef_data[*]}]
set_output_delay {*}$core_outside -max $coef_budget [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0 [get_ports coef_ready]

# Result records of the tiles
set_input_delay {*}$core_outside -max $result_budget [get_ports {res_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {res_ready[*]}]
set_output_delay {*}$core_outside -max $result_budget [get_ports {res_valid[*] res_last[*] res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid[*] res_last[*] res_data[*]}]

# Register ring
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, bits 8 and 17 on the ring clock
set core_chains {0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16}
set core_scan_in [get_ports [lmap bit $core_chains { string cat scan_in \[ $bit \] }]]
set core_scan_out [get_ports [lmap bit $core_chains { string cat scan_out \[ $bit \] }]]
set ring_scan_in [get_ports {scan_in[8] scan_in[17]}]
set ring_scan_out [get_ports {scan_out[8] scan_out[17]}]
if {$::top_mode eq "func"} {
    set core_scan_clock $core_static
    set ring_scan_clock $ring_static
    set core_scan_budget 0
    set ring_scan_budget 0
} else {
    set core_scan_clock $core_outside
    set ring_scan_clock $ring_outside
    set core_scan_budget [expr {0.4 * $core_period}]
    set ring_scan_budget [expr {0.4 * $ring_period}]
}
set_input_delay {*}$core_scan_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_scan_clock -min 0 $core_scan_in
set_output_delay {*}$core_scan_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_scan_clock -min 0 $core_scan_out
set_input_delay {*}$ring_scan_clock -max $ring_scan_budget $ring_scan_in
set_input_delay {*}$ring_scan_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_scan_clock -max $ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_scan_clock -min 0 $ring_scan_out

if {$::top_mode eq "func"} {
    # Scan data moves only in the shift mode. In the functional mode the chain ports stay static, so one core
    # period bounds their paths and they need no hold check.
    set_max_delay -ignore_clock_latency 694 -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay -ignore_clock_latency 694 -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Test controls, held constant in the functional mode
if {$::top_mode eq "shift"} {
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
} elseif {$::top_mode eq "flow"} {
    set_input_delay {*}$core_static 0 [get_ports {scan_en test_mode}]

    # The flow leaves both test pins free, so they reach flops of both clocks. They are static outside the tester's
    # mode changes, so one core period bounds them and they need no hold check.
    set_max_delay -ignore_clock_latency 694 -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]

    # Through each tile's reset bypass, test_mode also reaches the result outputs. Every sign-off mode holds
    # test_mode constant, so these paths carry no data and are not repaired.
    set_false_path -from [get_ports test_mode] -to [all_outputs]
}

# Resets
# In the shift mode the tester drives both reset pins past the bypassed synchronizers like any other input.
if {$::top_mode eq "shift"} {
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports ring_rst_n]
    set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
} else {
    # Both resets are asynchronous to their clocks and enter through two-flop synchronizers, so a path from the
    # pin is bounded by one core period.
    set_max_delay -ignore_clock_latency 694 -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency 694 -from [get_ports ring_rst_n]
    if {$::top_mode eq "func"} {
        # The functional mode needs no hold check on them.
        set_input_delay {*}$core_static 0 [get_ports rst_n]
        set_input_delay {*}$ring_static 0 [get_ports ring_rst_n]
        set_false_path -hold -from [get_ports rst_n]
        set_false_path -hold -from [get_ports ring_rst_n]
    } else {
        # The shift mode times both pins as ports of their clocks, so the flow repairs their hold as that mode
        # checks it, from the registers' mean clock arrival.
        set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
        set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
    }

    # Each tile takes its reset pins as asynchronous and synchronizes them in two flops of its own, and its timing
    # views bound them as its own constraints do. The paths from the top's reset registers into them get the same
    # bound of one core period and no hold check.
    # Why the hold cut is safe: with test_mode at 0 a tile's reset pin reaches only the first stage of its reset
    # synchronizer, which sign-off's crossings check confirms at the tile. A hold miss there could only move the
    # tile's reset by one cycle, and the project's flat timing check times these paths with hold across the
    # hierarchy and meets them, so the reset counts of the specification stand.
    set tile_resets [get_pins {*/rst_n */ring_rst_n}]
    set_max_delay -ignore_clock_latency 694 -to $tile_resets
    set_false_path -hold -to $tile_resets

    # A tile's reset pin reaches its res_valid output only through the reset bypass, which test_mode = 0 shuts in
    # bary_reset_sync. The tile's timing views keep that arc, as they cannot see the case analysis, so the paths
    # through it to the result outputs are cut here; in the flow, test_mode is static at speed as well.
    set_false_path -through $tile_resets -to [get_ports {res_valid[*]}]
}
