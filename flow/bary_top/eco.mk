# Timing ECO on the routed database

# Slacks that the repair on extracted wires aims for
# Only hold keeps a margin, and paths that a tile captures get more, since sign-off's extraction puts the tiles'
# clock pins later than this repair's does (eco.tcl).
export TOP_ECO_SETUP_MARGIN = 0
export TOP_ECO_HOLD_MARGIN = 5
export TOP_ECO_TILE_HOLD_MARGIN = 8

# Most rounds of repair and routing on extracted wires
export TOP_ECO_ROUNDS = 3
