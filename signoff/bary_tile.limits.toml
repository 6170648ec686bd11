# Vitoria-BARY tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                   # twice the 17,000-cell estimate

[timing]
max_delay_ns = 0.694            # one core period bounds every crossing and asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694               # 1.44 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 0.6               # the tile's share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"         # the outline at 68% utilization of the routed tile's cells
max = 8200
