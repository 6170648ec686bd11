# Timing ECO on the routed database

# Slacks that the repair on extracted wires aims for
# Sign-off's extraction puts the tiles' clock pins a few picoseconds later than this repair's does (5 ps at the fast
# corner on the res_ready paths), which gives the paths into the tiles that much more setup slack and that much less
# hold slack there. Only hold keeps a margin.
export TOP_ECO_SETUP_MARGIN = 0
export TOP_ECO_HOLD_MARGIN = 5

# Most rounds of repair and routing on extracted wires
export TOP_ECO_ROUNDS = 3
