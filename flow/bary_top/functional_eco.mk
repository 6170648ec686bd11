# Functional ECO of release 1.1 on the signed-off top

# Setup margin of the repair on placed wires, ahead of routing
export TOP_ECO_PLACED_SETUP_MARGIN = 30

# Setup margin of the last threshold swaps, on sign-off's parasitics
export TOP_ECO_SIGNOFF_SETUP_MARGIN = 2


# Box beside the scheduler at the mouth of the central channel that the new cells keep out of (x1 y1 x2 y2, um)
export TOP_ECO_KEEPOUT = 37.5 164.5 44.5 173.5

# Hold the released cells off the new logic's paths during repair (1), or let repair size any cell (0)
export TOP_ECO_HOLD_RELEASED = 0
