# Timing ECO of release 1.4 on the top of release 1.3

# Hold margin at the fast corner and setup floor at the slow corner that a swap must keep (ps), on the stage's own
# timing of sign-off's parasitics, which differed from sign-off's by up to 4.2 ps (plan, section Release 1.4 ECO)
export TOP_TIMING_HOLD_MARGIN = 3
export TOP_TIMING_SETUP_FLOOR = 8
export TOP_TIMING_ROUNDS = 10
