# Timing ECO on the routed database

# Slacks that the repair on extracted wires aims for
# Only hold keeps a margin. Paths that a tile captures get more hold margin and less setup uncertainty, and the
# result outputs that the tiles launch less hold margin, since sign-off's extraction puts the tiles' clock pins
# later than this repair's does (eco.tcl).
export TOP_ECO_SETUP_MARGIN = 0
export TOP_ECO_HOLD_MARGIN = 2
export TOP_ECO_TILE_HOLD_MARGIN = 10
export TOP_ECO_TILE_OUTPUT_CREDIT = 7
export TOP_ECO_TILE_SETUP_CREDIT = 7

# Most rounds of repair and routing on extracted wires
export TOP_ECO_ROUNDS = 3
