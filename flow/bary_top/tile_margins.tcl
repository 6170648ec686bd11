# Constraints of the repairs at the tiles' boundary

# Read the constraints, moved where sign-off sees the tiles' clock pins later
# Sign-off's extraction makes the clock trunk in the channel slower than the flow's does. It puts the tiles' clock
# pins up to 7 ps later at the fast corner and the port budgets 3 ps earlier (run P9), so the paths that a tile
# captures from the top's registers and ports have up to 10 ps less hold there, and the result outputs that the
# tiles launch 7 ps more. At the slow corner the paths into the tiles gain a few picoseconds of setup. The repairs
# after the clock tree and on the routed design see the tiles' clock pins with that uncertainty and the outputs with
# that hold requirement, so that they spend no buffers where sign-off has the slack and find the setup room that
# sign-off gives. The setup credit is each repair's own (eco.mk).
proc read_constraints {setup_credit} {
    read_sdc $::env(TOP_SDC)
    set pins [get_pins {gen_tile*/clk gen_tile*/ring_clk}]
    set_clock_uncertainty -hold [expr {8 + $::env(TOP_ECO_TILE_HOLD_MARGIN)}] $pins
    set_clock_uncertainty -setup [expr {21 - $setup_credit}] $pins
    set results [get_ports {res_valid[*] res_last[*] res_data[*]}]
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$::env(TOP_ECO_TILE_OUTPUT_CREDIT)}] $results
}
