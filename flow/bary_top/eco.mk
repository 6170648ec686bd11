# Timing ECO on the routed database

# Slacks that the repair on extracted wires aims for
# Only hold keeps a margin. Paths that a tile captures get more hold margin and less setup uncertainty, and the
# result outputs that the tiles launch less hold margin, since sign-off's extraction puts the tiles' clock pins
# later than the flow's does (tile_margins.tcl). The repair after the clock tree uses the same margins.
export TOP_ECO_SETUP_MARGIN = 0
export TOP_ECO_HOLD_MARGIN = 2
export TOP_ECO_TILE_HOLD_MARGIN = 10
export TOP_ECO_TILE_OUTPUT_CREDIT = 7

# Setup credit at the tiles' clock pins
# On extracted wires sign-off gives the res_ready ports about 3 ps more setup than the ECO sees, and a credit of 7 ps
# left them 1.6 ps short (run P14). The repair after the clock tree, on estimated wires, takes 7 ps: with 3 ps the
# res_ready ports kept no setup to trade for hold, and hold repair after global routing strung about 1,300 buffers
# onto them without gaining a picosecond (run P14).
export TOP_CTS_TILE_SETUP_CREDIT = 7
export TOP_ECO_TILE_SETUP_CREDIT = 3

# Most rounds of repair and routing on extracted wires
export TOP_ECO_ROUNDS = 3
