# Reset fix of release 1.3, as a functional ECO on the released top of release 1.2

# Flops that the patch adds (plan, section Release 1.3 ECO)
export TOP_RESET_NEW_FLOPS = 3

# Margins of the repair on the flow's extraction; repair runs only where a path misses them
export TOP_RESET_SETUP_MARGIN = 0
export TOP_RESET_HOLD_MARGIN = 0

# Released ends watched for lost slack on the flow's extraction, and the loss that counts (ps)
# Ends that lose setup and fall below the floor get their combinational cells freed for repair, back to their slack
# before the ECO or the floor.
export TOP_RESET_SETUP_FLOOR = 20
export TOP_RESET_SETUP_WATCH = 30
export TOP_RESET_HOLD_WATCH = 15
export TOP_RESET_LOSS_TOLERANCE = 0.5

# Sites kept free on either side of each new cell, and the box beside the scheduler at the mouth of the central
# channel that the new cells keep out of (x1 y1 x2 y2, um), as in release 1.1
export TOP_RESET_PADDING = 2
export TOP_RESET_KEEPOUT = 37.5 164.5 44.5 173.5
