# Vitoria-BARY top: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                   # twice the 20,000-cell estimate of the top's own logic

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

[[timing.port]]
name = "quad_*"                 # rasterizer quads
modes = ["func"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "coef_*"                 # triangle setup coefficients
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_*"                  # result records of all 16 tiles
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_*"                 # register ring, against ring_clk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"                      # clock, reset and test ports
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"                      # every port during scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 1.9               # the top's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0   # per SRAM, as the specification counts it

[[goal]]
figure = "bench_cycles_per_quad"   # from 'FIGURE cycles_per_quad N' in the sustained workload
max = 4.0

[[goal]]
figure = "die_area_um2"         # tiles at 68%, the top region at 62%, channels as planned
max = 159000
