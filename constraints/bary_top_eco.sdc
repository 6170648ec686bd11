# Vitoria-BARY top, tile enable register

# The tile enable register crosses between clk and ring_clk, which are asynchronous. Every signal between them
# passes a two-flop synchronizer or is held still while the handshake needs it, so one core period bounds the
# paths and they need no hold check.
set_max_delay 694 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 694 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
