# Test ECO of release 1.2 on the released top of release 1.1

# Flops of release 1.1 on no chain, and the chains whose heads take them (plan, section Test)
export TOP_SCAN_NEW_FLOPS = 59
export TOP_SCAN_CLK_CHAIN = 7
export TOP_SCAN_RING_CHAIN = 8
export TOP_SCAN_STRIPS = 3

# Buffer that gives each group of new flops scan enable, as in the released tree
export TOP_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# Setup margin of the threshold swaps on sign-off's parasitics, after release 1.0's thresholds are restored
export TOP_SCAN_SIGNOFF_SETUP_MARGIN = 3

# Margins of the repair on the flow's extraction
# With the released hold margin of 2 ps, hold repair strung 493 buffers onto the res_ready ports, which meet hold
# with 1.2 ps here and at sign-off (run S1).
export TOP_SCAN_SETUP_MARGIN = 0
export TOP_SCAN_HOLD_MARGIN = 0
