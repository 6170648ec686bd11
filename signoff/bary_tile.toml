include = "signoff/bary_tile.limits.toml"
design = "designs/bary_tile.json"

[files]
synth = "build/bary_tile/synth.v"
def = "build/bary_tile/6_final.def"
gds = "build/bary_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bary_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bary_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets of the tile, derived in the specification's floorplan section
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.308]
output_ns = [0.0, 0.308]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is synchronized in two flops on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the ring reset pin is synchronized in two flops on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_table.ack"]
reason = "request and acknowledge of the four-phase handshake between the ring node and the table"

[[crossing]]
scheme = "reset"
from = ["u_table.core_in_reset"]
reason = "the core side's reset state, synchronized on ring_clk so the node marks frames busy while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_data", "u_ring_node.hold_address", "u_ring_node.hold_write"]
reason = "held stable by the ring node from before the request rises until the acknowledge is seen, and read by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table.read_data"]
reason = "held stable by the core side while the acknowledge is high, and taken by the ring node only after its synchronized acknowledge"
