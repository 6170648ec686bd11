# Release 1.4: the top timed by tile views written from sign-off's parasitics, after a timing ECO on release
# 1.3's top
include = "signoff/bary_top.limits.toml"
design = "designs/bary_top_reset.json"

# The frozen check compares with the start database, release 1.3's top (reset ECO run R5). With
# -D top=build/reset/bary_top the configuration signs off R5 itself against the new tile views.
[vars]
stage = "6_final"
top = "build/timing/bary_top"
frozen_start = "build/reset/bary_top/6_final.def"

[files]
synth = "build/reset/bary_top/synth.v"
def = "$top/$stage.def"
gds = "$top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bary_tile"
lef = "build/bary_tile/views/bary_tile.lef"
gds = "build/bary_tile/6_final.gds"
lib = { slow = "build/bary_tile/views_signoff/bary_tile_ss.lib", typical = "build/bary_tile/views_signoff/bary_tile_tt.lib", fast = "build/bary_tile/views_signoff/bary_tile_ff.lib" }

# The mode file comes first: it sets the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/bary_top_func.sdc", "constraints/bary_top.sdc", "constraints/bary_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bary_top_shift.sdc", "constraints/bary_top.sdc", "constraints/bary_top_eco.sdc"]

[[allow]]
what = "unread_input"
names = ["quad_data[45]", "quad_data[46]", "quad_data[47]", "quad_data[53]", "quad_data[54]", "quad_data[55]", "quad_data[61]", "quad_data[62]", "quad_data[63]", "quad_data[80]", "quad_data[81]", "quad_data[82]", "quad_data[83]", "quad_data[84]", "quad_data[85]", "quad_data[86]", "quad_data[87]", "quad_data[88]", "quad_data[89]", "quad_data[90]", "quad_data[91]", "quad_data[92]", "quad_data[93]", "quad_data[94]", "quad_data[95]"]
reason = "reserved bits of the quad word, which the specification says the block ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "gen_tile[0].u_tile/scan_in*" = 0, "gen_tile[8].u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement. The top's own flops head each row's chains, so the first tile of each row takes its scan inputs from them; with scan_en at 0 the tile's outputs do not depend on scan_in, which its own equivalence proves, so those pins are held at 0 in both designs"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous to clk and enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the ring reset pin is asynchronous to ring_clk and enters a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.enable_request", "u_tile_enable.ack", "u_tile_enable.reload"]
reason = "request, acknowledge and reload levels of the tile enable register's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.enable_hold"]
reason = "held still by the ring node from before the request rises until the acknowledge has fallen, and taken by the core side only after its synchronized request"

# What the functional ECO may change against the released top of release 1.2
# What the timing ECO may change against release 1.3's top: threshold voltages alone
[frozen]
start = "$frozen_start"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = []
reason = "the timing ECO swaps cells to another threshold voltage in place, so no cell is added, removed or moved"

[[goal]]
figure = "bench_cycles_per_quad_k15"
max = 4.0

[[goal]]
figure = "bench_cycles_per_quad_k8"
max = 7.5

# Slack on sign-off's parasitics and footprint of the timing ECO against release 1.3's top (plan, section
# Release 1.4 ECO)
[[goal]]
figure = "hold_slack_ns"
min = 0.002

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 30

[power]
sources.VDD = [
    ["M9", 14.000, 10.885], ["M9", 14.000, 14.885], ["M9", 14.000, 18.885], ["M9", 14.000, 22.885],
    ["M9", 14.000, 26.885], ["M9", 6.000, 10.885], ["M9", 6.000, 14.885], ["M9", 6.000, 18.885],
    ["M9", 6.000, 22.885], ["M9", 6.000, 26.885], ["M9", 14.000, 60.885], ["M9", 14.000, 64.885],
    ["M9", 14.000, 68.885], ["M9", 14.000, 72.885], ["M9", 14.000, 76.885], ["M9", 6.000, 60.885],
    ["M9", 6.000, 64.885], ["M9", 6.000, 68.885], ["M9", 6.000, 72.885], ["M9", 6.000, 76.885],
    ["M9", 14.000, 110.885], ["M9", 14.000, 114.885], ["M9", 14.000, 118.885], ["M9", 14.000, 122.885],
    ["M9", 14.000, 126.885], ["M9", 6.000, 110.885], ["M9", 6.000, 114.885], ["M9", 6.000, 118.885],
    ["M9", 6.000, 122.885], ["M9", 6.000, 126.885], ["M9", 14.000, 160.885], ["M9", 14.000, 164.885],
    ["M9", 14.000, 168.885], ["M9", 14.000, 172.885], ["M9", 14.000, 176.885], ["M9", 6.000, 160.885],
    ["M9", 6.000, 164.885], ["M9", 6.000, 168.885], ["M9", 6.000, 172.885], ["M9", 6.000, 176.885],
    ["M9", 14.000, 210.885], ["M9", 14.000, 214.885], ["M9", 14.000, 218.885], ["M9", 14.000, 222.885],
    ["M9", 14.000, 226.885], ["M9", 6.000, 210.885], ["M9", 6.000, 214.885], ["M9", 6.000, 218.885],
    ["M9", 6.000, 222.885], ["M9", 6.000, 226.885], ["M9", 14.000, 260.885], ["M9", 14.000, 264.885],
    ["M9", 14.000, 268.885], ["M9", 14.000, 272.885], ["M9", 14.000, 276.885], ["M9", 6.000, 260.885],
    ["M9", 6.000, 264.885], ["M9", 6.000, 268.885], ["M9", 6.000, 272.885], ["M9", 6.000, 276.885],
    ["M9", 14.000, 310.885], ["M9", 14.000, 314.885], ["M9", 14.000, 318.885], ["M9", 14.000, 322.885],
    ["M9", 14.000, 326.885], ["M9", 6.000, 310.885], ["M9", 6.000, 314.885], ["M9", 6.000, 318.885],
    ["M9", 6.000, 322.885], ["M9", 6.000, 326.885], ["M9", 62.000, 10.885], ["M9", 62.000, 14.885],
    ["M9", 62.000, 18.885], ["M9", 62.000, 22.885], ["M9", 62.000, 26.885], ["M9", 54.000, 10.885],
    ["M9", 54.000, 14.885], ["M9", 54.000, 18.885], ["M9", 54.000, 22.885], ["M9", 54.000, 26.885],
    ["M9", 62.000, 60.885], ["M9", 62.000, 64.885], ["M9", 62.000, 68.885], ["M9", 62.000, 72.885],
    ["M9", 62.000, 76.885], ["M9", 54.000, 60.885], ["M9", 54.000, 64.885], ["M9", 54.000, 68.885],
    ["M9", 54.000, 72.885], ["M9", 54.000, 76.885], ["M9", 62.000, 110.885], ["M9", 62.000, 114.885],
    ["M9", 62.000, 118.885], ["M9", 62.000, 122.885], ["M9", 62.000, 126.885], ["M9", 54.000, 110.885],
    ["M9", 54.000, 114.885], ["M9", 54.000, 118.885], ["M9", 54.000, 122.885], ["M9", 54.000, 126.885],
    ["M9", 62.000, 160.885], ["M9", 62.000, 164.885], ["M9", 62.000, 168.885], ["M9", 62.000, 172.885],
    ["M9", 62.000, 176.885], ["M9", 54.000, 160.885], ["M9", 54.000, 164.885], ["M9", 54.000, 168.885],
    ["M9", 54.000, 172.885], ["M9", 54.000, 176.885], ["M9", 62.000, 210.885], ["M9", 62.000, 214.885],
    ["M9", 62.000, 218.885], ["M9", 62.000, 222.885], ["M9", 62.000, 226.885], ["M9", 54.000, 210.885],
    ["M9", 54.000, 214.885], ["M9", 54.000, 218.885], ["M9", 54.000, 222.885], ["M9", 54.000, 226.885],
    ["M9", 62.000, 260.885], ["M9", 62.000, 264.885], ["M9", 62.000, 268.885], ["M9", 62.000, 272.885],
    ["M9", 62.000, 276.885], ["M9", 54.000, 260.885], ["M9", 54.000, 264.885], ["M9", 54.000, 268.885],
    ["M9", 54.000, 272.885], ["M9", 54.000, 276.885], ["M9", 62.000, 310.885], ["M9", 62.000, 314.885],
    ["M9", 62.000, 318.885], ["M9", 62.000, 322.885], ["M9", 62.000, 326.885], ["M9", 54.000, 310.885],
    ["M9", 54.000, 314.885], ["M9", 54.000, 318.885], ["M9", 54.000, 322.885], ["M9", 54.000, 326.885],
    ["M9", 110.000, 10.885], ["M9", 110.000, 14.885], ["M9", 110.000, 18.885], ["M9", 110.000, 22.885],
    ["M9", 110.000, 26.885], ["M9", 102.000, 10.885], ["M9", 102.000, 14.885], ["M9", 102.000, 18.885],
    ["M9", 102.000, 22.885], ["M9", 102.000, 26.885], ["M9", 110.000, 60.885], ["M9", 110.000, 64.885],
    ["M9", 110.000, 68.885], ["M9", 110.000, 72.885], ["M9", 110.000, 76.885], ["M9", 102.000, 60.885],
    ["M9", 102.000, 64.885], ["M9", 102.000, 68.885], ["M9", 102.000, 72.885], ["M9", 102.000, 76.885],
    ["M9", 110.000, 110.885], ["M9", 110.000, 114.885], ["M9", 110.000, 118.885], ["M9", 110.000, 122.885],
    ["M9", 110.000, 126.885], ["M9", 102.000, 110.885], ["M9", 102.000, 114.885], ["M9", 102.000, 118.885],
    ["M9", 102.000, 122.885], ["M9", 102.000, 126.885], ["M9", 110.000, 160.885], ["M9", 110.000, 164.885],
    ["M9", 110.000, 168.885], ["M9", 110.000, 172.885], ["M9", 110.000, 176.885], ["M9", 102.000, 160.885],
    ["M9", 102.000, 164.885], ["M9", 102.000, 168.885], ["M9", 102.000, 172.885], ["M9", 102.000, 176.885],
    ["M9", 110.000, 210.885], ["M9", 110.000, 214.885], ["M9", 110.000, 218.885], ["M9", 110.000, 222.885],
    ["M9", 110.000, 226.885], ["M9", 102.000, 210.885], ["M9", 102.000, 214.885], ["M9", 102.000, 218.885],
    ["M9", 102.000, 222.885], ["M9", 102.000, 226.885], ["M9", 110.000, 260.885], ["M9", 110.000, 264.885],
    ["M9", 110.000, 268.885], ["M9", 110.000, 272.885], ["M9", 110.000, 276.885], ["M9", 102.000, 260.885],
    ["M9", 102.000, 264.885], ["M9", 102.000, 268.885], ["M9", 102.000, 272.885], ["M9", 102.000, 276.885],
    ["M9", 110.000, 310.885], ["M9", 110.000, 314.885], ["M9", 110.000, 318.885], ["M9", 110.000, 322.885],
    ["M9", 110.000, 326.885], ["M9", 102.000, 310.885], ["M9", 102.000, 314.885], ["M9", 102.000, 318.885],
    ["M9", 102.000, 322.885], ["M9", 102.000, 326.885], ["M9", 158.000, 10.885], ["M9", 158.000, 14.885],
    ["M9", 158.000, 18.885], ["M9", 158.000, 22.885], ["M9", 158.000, 26.885], ["M9", 150.000, 10.885],
    ["M9", 150.000, 14.885], ["M9", 150.000, 18.885], ["M9", 150.000, 22.885], ["M9", 150.000, 26.885],
    ["M9", 158.000, 60.885], ["M9", 158.000, 64.885], ["M9", 158.000, 68.885], ["M9", 158.000, 72.885],
    ["M9", 158.000, 76.885], ["M9", 150.000, 60.885], ["M9", 150.000, 64.885], ["M9", 150.000, 68.885],
    ["M9", 150.000, 72.885], ["M9", 150.000, 76.885], ["M9", 158.000, 110.885], ["M9", 158.000, 114.885],
    ["M9", 158.000, 118.885], ["M9", 158.000, 122.885], ["M9", 158.000, 126.885], ["M9", 150.000, 110.885],
    ["M9", 150.000, 114.885], ["M9", 150.000, 118.885], ["M9", 150.000, 122.885], ["M9", 150.000, 126.885],
    ["M9", 158.000, 160.885], ["M9", 158.000, 164.885], ["M9", 158.000, 168.885], ["M9", 158.000, 172.885],
    ["M9", 158.000, 176.885], ["M9", 150.000, 160.885], ["M9", 150.000, 164.885], ["M9", 150.000, 168.885],
    ["M9", 150.000, 172.885], ["M9", 150.000, 176.885], ["M9", 158.000, 210.885], ["M9", 158.000, 214.885],
    ["M9", 158.000, 218.885], ["M9", 158.000, 222.885], ["M9", 158.000, 226.885], ["M9", 150.000, 210.885],
    ["M9", 150.000, 214.885], ["M9", 150.000, 218.885], ["M9", 150.000, 222.885], ["M9", 150.000, 226.885],
    ["M9", 158.000, 260.885], ["M9", 158.000, 264.885], ["M9", 158.000, 268.885], ["M9", 158.000, 272.885],
    ["M9", 158.000, 276.885], ["M9", 150.000, 260.885], ["M9", 150.000, 264.885], ["M9", 150.000, 268.885],
    ["M9", 150.000, 272.885], ["M9", 150.000, 276.885], ["M9", 158.000, 310.885], ["M9", 158.000, 314.885],
    ["M9", 158.000, 318.885], ["M9", 158.000, 322.885], ["M9", 158.000, 326.885], ["M9", 150.000, 310.885],
    ["M9", 150.000, 314.885], ["M9", 150.000, 318.885], ["M9", 150.000, 322.885], ["M9", 150.000, 326.885],
    ["M9", 214.000, 10.885], ["M9", 214.000, 14.885], ["M9", 214.000, 18.885], ["M9", 214.000, 22.885],
    ["M9", 214.000, 26.885], ["M9", 206.000, 10.885], ["M9", 206.000, 14.885], ["M9", 206.000, 18.885],
    ["M9", 206.000, 22.885], ["M9", 206.000, 26.885], ["M9", 214.000, 60.885], ["M9", 214.000, 64.885],
    ["M9", 214.000, 68.885], ["M9", 214.000, 72.885], ["M9", 214.000, 76.885], ["M9", 206.000, 60.885],
    ["M9", 206.000, 64.885], ["M9", 206.000, 68.885], ["M9", 206.000, 72.885], ["M9", 206.000, 76.885],
    ["M9", 214.000, 110.885], ["M9", 214.000, 114.885], ["M9", 214.000, 118.885], ["M9", 214.000, 122.885],
    ["M9", 214.000, 126.885], ["M9", 206.000, 110.885], ["M9", 206.000, 114.885], ["M9", 206.000, 118.885],
    ["M9", 206.000, 122.885], ["M9", 206.000, 126.885], ["M9", 214.000, 160.885], ["M9", 214.000, 164.885],
    ["M9", 214.000, 168.885], ["M9", 214.000, 172.885], ["M9", 214.000, 176.885], ["M9", 206.000, 160.885],
    ["M9", 206.000, 164.885], ["M9", 206.000, 168.885], ["M9", 206.000, 172.885], ["M9", 206.000, 176.885],
    ["M9", 214.000, 210.885], ["M9", 214.000, 214.885], ["M9", 214.000, 218.885], ["M9", 214.000, 222.885],
    ["M9", 214.000, 226.885], ["M9", 206.000, 210.885], ["M9", 206.000, 214.885], ["M9", 206.000, 218.885],
    ["M9", 206.000, 222.885], ["M9", 206.000, 226.885], ["M9", 214.000, 260.885], ["M9", 214.000, 264.885],
    ["M9", 214.000, 268.885], ["M9", 214.000, 272.885], ["M9", 214.000, 276.885], ["M9", 206.000, 260.885],
    ["M9", 206.000, 264.885], ["M9", 206.000, 268.885], ["M9", 206.000, 272.885], ["M9", 206.000, 276.885],
    ["M9", 214.000, 310.885], ["M9", 214.000, 314.885], ["M9", 214.000, 318.885], ["M9", 214.000, 322.885],
    ["M9", 214.000, 326.885], ["M9", 206.000, 310.885], ["M9", 206.000, 314.885], ["M9", 206.000, 318.885],
    ["M9", 206.000, 322.885], ["M9", 206.000, 326.885], ["M9", 262.000, 10.885], ["M9", 262.000, 14.885],
    ["M9", 262.000, 18.885], ["M9", 262.000, 22.885], ["M9", 262.000, 26.885], ["M9", 254.000, 10.885],
    ["M9", 254.000, 14.885], ["M9", 254.000, 18.885], ["M9", 254.000, 22.885], ["M9", 254.000, 26.885],
    ["M9", 262.000, 60.885], ["M9", 262.000, 64.885], ["M9", 262.000, 68.885], ["M9", 262.000, 72.885],
    ["M9", 262.000, 76.885], ["M9", 254.000, 60.885], ["M9", 254.000, 64.885], ["M9", 254.000, 68.885],
    ["M9", 254.000, 72.885], ["M9", 254.000, 76.885], ["M9", 262.000, 110.885], ["M9", 262.000, 114.885],
    ["M9", 262.000, 118.885], ["M9", 262.000, 122.885], ["M9", 262.000, 126.885], ["M9", 254.000, 110.885],
    ["M9", 254.000, 114.885], ["M9", 254.000, 118.885], ["M9", 254.000, 122.885], ["M9", 254.000, 126.885],
    ["M9", 262.000, 160.885], ["M9", 262.000, 164.885], ["M9", 262.000, 168.885], ["M9", 262.000, 172.885],
    ["M9", 262.000, 176.885], ["M9", 254.000, 160.885], ["M9", 254.000, 164.885], ["M9", 254.000, 168.885],
    ["M9", 254.000, 172.885], ["M9", 254.000, 176.885], ["M9", 262.000, 210.885], ["M9", 262.000, 214.885],
    ["M9", 262.000, 218.885], ["M9", 262.000, 222.885], ["M9", 262.000, 226.885], ["M9", 254.000, 210.885],
    ["M9", 254.000, 214.885], ["M9", 254.000, 218.885], ["M9", 254.000, 222.885], ["M9", 254.000, 226.885],
    ["M9", 262.000, 260.885], ["M9", 262.000, 264.885], ["M9", 262.000, 268.885], ["M9", 262.000, 272.885],
    ["M9", 262.000, 276.885], ["M9", 254.000, 260.885], ["M9", 254.000, 264.885], ["M9", 254.000, 268.885],
    ["M9", 254.000, 272.885], ["M9", 254.000, 276.885], ["M9", 262.000, 310.885], ["M9", 262.000, 314.885],
    ["M9", 262.000, 318.885], ["M9", 262.000, 322.885], ["M9", 262.000, 326.885], ["M9", 254.000, 310.885],
    ["M9", 254.000, 314.885], ["M9", 254.000, 318.885], ["M9", 254.000, 322.885], ["M9", 254.000, 326.885],
    ["M9", 310.000, 10.885], ["M9", 310.000, 14.885], ["M9", 310.000, 18.885], ["M9", 310.000, 22.885],
    ["M9", 310.000, 26.885], ["M9", 302.000, 10.885], ["M9", 302.000, 14.885], ["M9", 302.000, 18.885],
    ["M9", 302.000, 22.885], ["M9", 302.000, 26.885], ["M9", 310.000, 60.885], ["M9", 310.000, 64.885],
    ["M9", 310.000, 68.885], ["M9", 310.000, 72.885], ["M9", 310.000, 76.885], ["M9", 302.000, 60.885],
    ["M9", 302.000, 64.885], ["M9", 302.000, 68.885], ["M9", 302.000, 72.885], ["M9", 302.000, 76.885],
    ["M9", 310.000, 110.885], ["M9", 310.000, 114.885], ["M9", 310.000, 118.885], ["M9", 310.000, 122.885],
    ["M9", 310.000, 126.885], ["M9", 302.000, 110.885], ["M9", 302.000, 114.885], ["M9", 302.000, 118.885],
    ["M9", 302.000, 122.885], ["M9", 302.000, 126.885], ["M9", 310.000, 160.885], ["M9", 310.000, 164.885],
    ["M9", 310.000, 168.885], ["M9", 310.000, 172.885], ["M9", 310.000, 176.885], ["M9", 302.000, 160.885],
    ["M9", 302.000, 164.885], ["M9", 302.000, 168.885], ["M9", 302.000, 172.885], ["M9", 302.000, 176.885],
    ["M9", 310.000, 210.885], ["M9", 310.000, 214.885], ["M9", 310.000, 218.885], ["M9", 310.000, 222.885],
    ["M9", 310.000, 226.885], ["M9", 302.000, 210.885], ["M9", 302.000, 214.885], ["M9", 302.000, 218.885],
    ["M9", 302.000, 222.885], ["M9", 302.000, 226.885], ["M9", 310.000, 260.885], ["M9", 310.000, 264.885],
    ["M9", 310.000, 268.885], ["M9", 310.000, 272.885], ["M9", 310.000, 276.885], ["M9", 302.000, 260.885],
    ["M9", 302.000, 264.885], ["M9", 302.000, 268.885], ["M9", 302.000, 272.885], ["M9", 302.000, 276.885],
    ["M9", 310.000, 310.885], ["M9", 310.000, 314.885], ["M9", 310.000, 318.885], ["M9", 310.000, 322.885],
    ["M9", 310.000, 326.885], ["M9", 302.000, 310.885], ["M9", 302.000, 314.885], ["M9", 302.000, 318.885],
    ["M9", 302.000, 322.885], ["M9", 302.000, 326.885], ["M9", 358.000, 10.885], ["M9", 358.000, 14.885],
    ["M9", 358.000, 18.885], ["M9", 358.000, 22.885], ["M9", 358.000, 26.885], ["M9", 350.000, 10.885],
    ["M9", 350.000, 14.885], ["M9", 350.000, 18.885], ["M9", 350.000, 22.885], ["M9", 350.000, 26.885],
    ["M9", 358.000, 60.885], ["M9", 358.000, 64.885], ["M9", 358.000, 68.885], ["M9", 358.000, 72.885],
    ["M9", 358.000, 76.885], ["M9", 350.000, 60.885], ["M9", 350.000, 64.885], ["M9", 350.000, 68.885],
    ["M9", 350.000, 72.885], ["M9", 350.000, 76.885], ["M9", 358.000, 110.885], ["M9", 358.000, 114.885],
    ["M9", 358.000, 118.885], ["M9", 358.000, 122.885], ["M9", 358.000, 126.885], ["M9", 350.000, 110.885],
    ["M9", 350.000, 114.885], ["M9", 350.000, 118.885], ["M9", 350.000, 122.885], ["M9", 350.000, 126.885],
    ["M9", 358.000, 160.885], ["M9", 358.000, 164.885], ["M9", 358.000, 168.885], ["M9", 358.000, 172.885],
    ["M9", 358.000, 176.885], ["M9", 350.000, 160.885], ["M9", 350.000, 164.885], ["M9", 350.000, 168.885],
    ["M9", 350.000, 172.885], ["M9", 350.000, 176.885], ["M9", 358.000, 210.885], ["M9", 358.000, 214.885],
    ["M9", 358.000, 218.885], ["M9", 358.000, 222.885], ["M9", 358.000, 226.885], ["M9", 350.000, 210.885],
    ["M9", 350.000, 214.885], ["M9", 350.000, 218.885], ["M9", 350.000, 222.885], ["M9", 350.000, 226.885],
    ["M9", 358.000, 260.885], ["M9", 358.000, 264.885], ["M9", 358.000, 268.885], ["M9", 358.000, 272.885],
    ["M9", 358.000, 276.885], ["M9", 350.000, 260.885], ["M9", 350.000, 264.885], ["M9", 350.000, 268.885],
    ["M9", 350.000, 272.885], ["M9", 350.000, 276.885], ["M9", 358.000, 310.885], ["M9", 358.000, 314.885],
    ["M9", 358.000, 318.885], ["M9", 358.000, 322.885], ["M9", 358.000, 326.885], ["M9", 350.000, 310.885],
    ["M9", 350.000, 314.885], ["M9", 350.000, 318.885], ["M9", 350.000, 322.885], ["M9", 350.000, 326.885],
    ["M9", 414.000, 10.885], ["M9", 414.000, 14.885], ["M9", 414.000, 18.885], ["M9", 414.000, 22.885],
    ["M9", 414.000, 26.885], ["M9", 406.000, 10.885], ["M9", 406.000, 14.885], ["M9", 406.000, 18.885],
    ["M9", 406.000, 22.885], ["M9", 406.000, 26.885], ["M9", 414.000, 60.885], ["M9", 414.000, 64.885],
    ["M9", 414.000, 68.885], ["M9", 414.000, 72.885], ["M9", 414.000, 76.885], ["M9", 406.000, 60.885],
    ["M9", 406.000, 64.885], ["M9", 406.000, 68.885], ["M9", 406.000, 72.885], ["M9", 406.000, 76.885],
    ["M9", 414.000, 110.885], ["M9", 414.000, 114.885], ["M9", 414.000, 118.885], ["M9", 414.000, 122.885],
    ["M9", 414.000, 126.885], ["M9", 406.000, 110.885], ["M9", 406.000, 114.885], ["M9", 406.000, 118.885],
    ["M9", 406.000, 122.885], ["M9", 406.000, 126.885], ["M9", 414.000, 160.885], ["M9", 414.000, 164.885],
    ["M9", 414.000, 168.885], ["M9", 414.000, 172.885], ["M9", 414.000, 176.885], ["M9", 406.000, 160.885],
    ["M9", 406.000, 164.885], ["M9", 406.000, 168.885], ["M9", 406.000, 172.885], ["M9", 406.000, 176.885],
    ["M9", 414.000, 210.885], ["M9", 414.000, 214.885], ["M9", 414.000, 218.885], ["M9", 414.000, 222.885],
    ["M9", 414.000, 226.885], ["M9", 406.000, 210.885], ["M9", 406.000, 214.885], ["M9", 406.000, 218.885],
    ["M9", 406.000, 222.885], ["M9", 406.000, 226.885], ["M9", 414.000, 260.885], ["M9", 414.000, 264.885],
    ["M9", 414.000, 268.885], ["M9", 414.000, 272.885], ["M9", 414.000, 276.885], ["M9", 406.000, 260.885],
    ["M9", 406.000, 264.885], ["M9", 406.000, 268.885], ["M9", 406.000, 272.885], ["M9", 406.000, 276.885],
    ["M9", 414.000, 310.885], ["M9", 414.000, 314.885], ["M9", 414.000, 318.885], ["M9", 414.000, 322.885],
    ["M9", 414.000, 326.885], ["M9", 406.000, 310.885], ["M9", 406.000, 314.885], ["M9", 406.000, 318.885],
    ["M9", 406.000, 322.885], ["M9", 406.000, 326.885], ["M9", 454.000, 10.885], ["M9", 454.000, 14.885],
    ["M9", 454.000, 18.885], ["M9", 454.000, 22.885], ["M9", 454.000, 26.885], ["M9", 454.000, 60.885],
    ["M9", 454.000, 64.885], ["M9", 454.000, 68.885], ["M9", 454.000, 72.885], ["M9", 454.000, 76.885],
    ["M9", 454.000, 110.885], ["M9", 454.000, 114.885], ["M9", 454.000, 118.885], ["M9", 454.000, 122.885],
    ["M9", 454.000, 126.885], ["M9", 454.000, 160.885], ["M9", 454.000, 164.885], ["M9", 454.000, 168.885],
    ["M9", 454.000, 172.885], ["M9", 454.000, 176.885], ["M9", 454.000, 210.885], ["M9", 454.000, 214.885],
    ["M9", 454.000, 218.885], ["M9", 454.000, 222.885], ["M9", 454.000, 226.885], ["M9", 454.000, 260.885],
    ["M9", 454.000, 264.885], ["M9", 454.000, 268.885], ["M9", 454.000, 272.885], ["M9", 454.000, 276.885],
    ["M9", 454.000, 310.885], ["M9", 454.000, 314.885], ["M9", 454.000, 318.885], ["M9", 454.000, 322.885],
    ["M9", 454.000, 326.885],
]
sources.VSS = [
    ["M9", 34.000, 35.885], ["M9", 34.000, 39.885], ["M9", 34.000, 43.885], ["M9", 34.000, 47.885],
    ["M9", 34.000, 51.885], ["M9", 26.000, 35.885], ["M9", 26.000, 39.885], ["M9", 26.000, 43.885],
    ["M9", 26.000, 47.885], ["M9", 26.000, 51.885], ["M9", 34.000, 85.885], ["M9", 34.000, 89.885],
    ["M9", 34.000, 93.885], ["M9", 34.000, 97.885], ["M9", 34.000, 101.885], ["M9", 26.000, 85.885],
    ["M9", 26.000, 89.885], ["M9", 26.000, 93.885], ["M9", 26.000, 97.885], ["M9", 26.000, 101.885],
    ["M9", 34.000, 135.885], ["M9", 34.000, 139.885], ["M9", 34.000, 143.885], ["M9", 34.000, 147.885],
    ["M9", 34.000, 151.885], ["M9", 26.000, 135.885], ["M9", 26.000, 139.885], ["M9", 26.000, 143.885],
    ["M9", 26.000, 147.885], ["M9", 26.000, 151.885], ["M9", 34.000, 185.885], ["M9", 34.000, 189.885],
    ["M9", 34.000, 193.885], ["M9", 34.000, 197.885], ["M9", 34.000, 201.885], ["M9", 26.000, 185.885],
    ["M9", 26.000, 189.885], ["M9", 26.000, 193.885], ["M9", 26.000, 197.885], ["M9", 26.000, 201.885],
    ["M9", 34.000, 235.885], ["M9", 34.000, 239.885], ["M9", 34.000, 243.885], ["M9", 34.000, 247.885],
    ["M9", 34.000, 251.885], ["M9", 26.000, 235.885], ["M9", 26.000, 239.885], ["M9", 26.000, 243.885],
    ["M9", 26.000, 247.885], ["M9", 26.000, 251.885], ["M9", 34.000, 285.885], ["M9", 34.000, 289.885],
    ["M9", 34.000, 293.885], ["M9", 34.000, 297.885], ["M9", 34.000, 301.885], ["M9", 26.000, 285.885],
    ["M9", 26.000, 289.885], ["M9", 26.000, 293.885], ["M9", 26.000, 297.885], ["M9", 26.000, 301.885],
    ["M9", 82.000, 35.885], ["M9", 82.000, 39.885], ["M9", 82.000, 43.885], ["M9", 82.000, 47.885],
    ["M9", 82.000, 51.885], ["M9", 74.000, 35.885], ["M9", 74.000, 39.885], ["M9", 74.000, 43.885],
    ["M9", 74.000, 47.885], ["M9", 74.000, 51.885], ["M9", 82.000, 85.885], ["M9", 82.000, 89.885],
    ["M9", 82.000, 93.885], ["M9", 82.000, 97.885], ["M9", 82.000, 101.885], ["M9", 74.000, 85.885],
    ["M9", 74.000, 89.885], ["M9", 74.000, 93.885], ["M9", 74.000, 97.885], ["M9", 74.000, 101.885],
    ["M9", 82.000, 135.885], ["M9", 82.000, 139.885], ["M9", 82.000, 143.885], ["M9", 82.000, 147.885],
    ["M9", 82.000, 151.885], ["M9", 74.000, 135.885], ["M9", 74.000, 139.885], ["M9", 74.000, 143.885],
    ["M9", 74.000, 147.885], ["M9", 74.000, 151.885], ["M9", 82.000, 185.885], ["M9", 82.000, 189.885],
    ["M9", 82.000, 193.885], ["M9", 82.000, 197.885], ["M9", 82.000, 201.885], ["M9", 74.000, 185.885],
    ["M9", 74.000, 189.885], ["M9", 74.000, 193.885], ["M9", 74.000, 197.885], ["M9", 74.000, 201.885],
    ["M9", 82.000, 235.885], ["M9", 82.000, 239.885], ["M9", 82.000, 243.885], ["M9", 82.000, 247.885],
    ["M9", 82.000, 251.885], ["M9", 74.000, 235.885], ["M9", 74.000, 239.885], ["M9", 74.000, 243.885],
    ["M9", 74.000, 247.885], ["M9", 74.000, 251.885], ["M9", 82.000, 285.885], ["M9", 82.000, 289.885],
    ["M9", 82.000, 293.885], ["M9", 82.000, 297.885], ["M9", 82.000, 301.885], ["M9", 74.000, 285.885],
    ["M9", 74.000, 289.885], ["M9", 74.000, 293.885], ["M9", 74.000, 297.885], ["M9", 74.000, 301.885],
    ["M9", 138.000, 35.885], ["M9", 138.000, 39.885], ["M9", 138.000, 43.885], ["M9", 138.000, 47.885],
    ["M9", 138.000, 51.885], ["M9", 130.000, 35.885], ["M9", 130.000, 39.885], ["M9", 130.000, 43.885],
    ["M9", 130.000, 47.885], ["M9", 130.000, 51.885], ["M9", 138.000, 85.885], ["M9", 138.000, 89.885],
    ["M9", 138.000, 93.885], ["M9", 138.000, 97.885], ["M9", 138.000, 101.885], ["M9", 130.000, 85.885],
    ["M9", 130.000, 89.885], ["M9", 130.000, 93.885], ["M9", 130.000, 97.885], ["M9", 130.000, 101.885],
    ["M9", 138.000, 135.885], ["M9", 138.000, 139.885], ["M9", 138.000, 143.885], ["M9", 138.000, 147.885],
    ["M9", 138.000, 151.885], ["M9", 130.000, 135.885], ["M9", 130.000, 139.885], ["M9", 130.000, 143.885],
    ["M9", 130.000, 147.885], ["M9", 130.000, 151.885], ["M9", 138.000, 185.885], ["M9", 138.000, 189.885],
    ["M9", 138.000, 193.885], ["M9", 138.000, 197.885], ["M9", 138.000, 201.885], ["M9", 130.000, 185.885],
    ["M9", 130.000, 189.885], ["M9", 130.000, 193.885], ["M9", 130.000, 197.885], ["M9", 130.000, 201.885],
    ["M9", 138.000, 235.885], ["M9", 138.000, 239.885], ["M9", 138.000, 243.885], ["M9", 138.000, 247.885],
    ["M9", 138.000, 251.885], ["M9", 130.000, 235.885], ["M9", 130.000, 239.885], ["M9", 130.000, 243.885],
    ["M9", 130.000, 247.885], ["M9", 130.000, 251.885], ["M9", 138.000, 285.885], ["M9", 138.000, 289.885],
    ["M9", 138.000, 293.885], ["M9", 138.000, 297.885], ["M9", 138.000, 301.885], ["M9", 130.000, 285.885],
    ["M9", 130.000, 289.885], ["M9", 130.000, 293.885], ["M9", 130.000, 297.885], ["M9", 130.000, 301.885],
    ["M9", 186.000, 35.885], ["M9", 186.000, 39.885], ["M9", 186.000, 43.885], ["M9", 186.000, 47.885],
    ["M9", 186.000, 51.885], ["M9", 178.000, 35.885], ["M9", 178.000, 39.885], ["M9", 178.000, 43.885],
    ["M9", 178.000, 47.885], ["M9", 178.000, 51.885], ["M9", 186.000, 85.885], ["M9", 186.000, 89.885],
    ["M9", 186.000, 93.885], ["M9", 186.000, 97.885], ["M9", 186.000, 101.885], ["M9", 178.000, 85.885],
    ["M9", 178.000, 89.885], ["M9", 178.000, 93.885], ["M9", 178.000, 97.885], ["M9", 178.000, 101.885],
    ["M9", 186.000, 135.885], ["M9", 186.000, 139.885], ["M9", 186.000, 143.885], ["M9", 186.000, 147.885],
    ["M9", 186.000, 151.885], ["M9", 178.000, 135.885], ["M9", 178.000, 139.885], ["M9", 178.000, 143.885],
    ["M9", 178.000, 147.885], ["M9", 178.000, 151.885], ["M9", 186.000, 185.885], ["M9", 186.000, 189.885],
    ["M9", 186.000, 193.885], ["M9", 186.000, 197.885], ["M9", 186.000, 201.885], ["M9", 178.000, 185.885],
    ["M9", 178.000, 189.885], ["M9", 178.000, 193.885], ["M9", 178.000, 197.885], ["M9", 178.000, 201.885],
    ["M9", 186.000, 235.885], ["M9", 186.000, 239.885], ["M9", 186.000, 243.885], ["M9", 186.000, 247.885],
    ["M9", 186.000, 251.885], ["M9", 178.000, 235.885], ["M9", 178.000, 239.885], ["M9", 178.000, 243.885],
    ["M9", 178.000, 247.885], ["M9", 178.000, 251.885], ["M9", 186.000, 285.885], ["M9", 186.000, 289.885],
    ["M9", 186.000, 293.885], ["M9", 186.000, 297.885], ["M9", 186.000, 301.885], ["M9", 178.000, 285.885],
    ["M9", 178.000, 289.885], ["M9", 178.000, 293.885], ["M9", 178.000, 297.885], ["M9", 178.000, 301.885],
    ["M9", 234.000, 35.885], ["M9", 234.000, 39.885], ["M9", 234.000, 43.885], ["M9", 234.000, 47.885],
    ["M9", 234.000, 51.885], ["M9", 226.000, 35.885], ["M9", 226.000, 39.885], ["M9", 226.000, 43.885],
    ["M9", 226.000, 47.885], ["M9", 226.000, 51.885], ["M9", 234.000, 85.885], ["M9", 234.000, 89.885],
    ["M9", 234.000, 93.885], ["M9", 234.000, 97.885], ["M9", 234.000, 101.885], ["M9", 226.000, 85.885],
    ["M9", 226.000, 89.885], ["M9", 226.000, 93.885], ["M9", 226.000, 97.885], ["M9", 226.000, 101.885],
    ["M9", 234.000, 135.885], ["M9", 234.000, 139.885], ["M9", 234.000, 143.885], ["M9", 234.000, 147.885],
    ["M9", 234.000, 151.885], ["M9", 226.000, 135.885], ["M9", 226.000, 139.885], ["M9", 226.000, 143.885],
    ["M9", 226.000, 147.885], ["M9", 226.000, 151.885], ["M9", 234.000, 185.885], ["M9", 234.000, 189.885],
    ["M9", 234.000, 193.885], ["M9", 234.000, 197.885], ["M9", 234.000, 201.885], ["M9", 226.000, 185.885],
    ["M9", 226.000, 189.885], ["M9", 226.000, 193.885], ["M9", 226.000, 197.885], ["M9", 226.000, 201.885],
    ["M9", 234.000, 235.885], ["M9", 234.000, 239.885], ["M9", 234.000, 243.885], ["M9", 234.000, 247.885],
    ["M9", 234.000, 251.885], ["M9", 226.000, 235.885], ["M9", 226.000, 239.885], ["M9", 226.000, 243.885],
    ["M9", 226.000, 247.885], ["M9", 226.000, 251.885], ["M9", 234.000, 285.885], ["M9", 234.000, 289.885],
    ["M9", 234.000, 293.885], ["M9", 234.000, 297.885], ["M9", 234.000, 301.885], ["M9", 226.000, 285.885],
    ["M9", 226.000, 289.885], ["M9", 226.000, 293.885], ["M9", 226.000, 297.885], ["M9", 226.000, 301.885],
    ["M9", 282.000, 35.885], ["M9", 282.000, 39.885], ["M9", 282.000, 43.885], ["M9", 282.000, 47.885],
    ["M9", 282.000, 51.885], ["M9", 274.000, 35.885], ["M9", 274.000, 39.885], ["M9", 274.000, 43.885],
    ["M9", 274.000, 47.885], ["M9", 274.000, 51.885], ["M9", 282.000, 85.885], ["M9", 282.000, 89.885],
    ["M9", 282.000, 93.885], ["M9", 282.000, 97.885], ["M9", 282.000, 101.885], ["M9", 274.000, 85.885],
    ["M9", 274.000, 89.885], ["M9", 274.000, 93.885], ["M9", 274.000, 97.885], ["M9", 274.000, 101.885],
    ["M9", 282.000, 135.885], ["M9", 282.000, 139.885], ["M9", 282.000, 143.885], ["M9", 282.000, 147.885],
    ["M9", 282.000, 151.885], ["M9", 274.000, 135.885], ["M9", 274.000, 139.885], ["M9", 274.000, 143.885],
    ["M9", 274.000, 147.885], ["M9", 274.000, 151.885], ["M9", 282.000, 185.885], ["M9", 282.000, 189.885],
    ["M9", 282.000, 193.885], ["M9", 282.000, 197.885], ["M9", 282.000, 201.885], ["M9", 274.000, 185.885],
    ["M9", 274.000, 189.885], ["M9", 274.000, 193.885], ["M9", 274.000, 197.885], ["M9", 274.000, 201.885],
    ["M9", 282.000, 235.885], ["M9", 282.000, 239.885], ["M9", 282.000, 243.885], ["M9", 282.000, 247.885],
    ["M9", 282.000, 251.885], ["M9", 274.000, 235.885], ["M9", 274.000, 239.885], ["M9", 274.000, 243.885],
    ["M9", 274.000, 247.885], ["M9", 274.000, 251.885], ["M9", 282.000, 285.885], ["M9", 282.000, 289.885],
    ["M9", 282.000, 293.885], ["M9", 282.000, 297.885], ["M9", 282.000, 301.885], ["M9", 274.000, 285.885],
    ["M9", 274.000, 289.885], ["M9", 274.000, 293.885], ["M9", 274.000, 297.885], ["M9", 274.000, 301.885],
    ["M9", 338.000, 35.885], ["M9", 338.000, 39.885], ["M9", 338.000, 43.885], ["M9", 338.000, 47.885],
    ["M9", 338.000, 51.885], ["M9", 330.000, 35.885], ["M9", 330.000, 39.885], ["M9", 330.000, 43.885],
    ["M9", 330.000, 47.885], ["M9", 330.000, 51.885], ["M9", 338.000, 85.885], ["M9", 338.000, 89.885],
    ["M9", 338.000, 93.885], ["M9", 338.000, 97.885], ["M9", 338.000, 101.885], ["M9", 330.000, 85.885],
    ["M9", 330.000, 89.885], ["M9", 330.000, 93.885], ["M9", 330.000, 97.885], ["M9", 330.000, 101.885],
    ["M9", 338.000, 135.885], ["M9", 338.000, 139.885], ["M9", 338.000, 143.885], ["M9", 338.000, 147.885],
    ["M9", 338.000, 151.885], ["M9", 330.000, 135.885], ["M9", 330.000, 139.885], ["M9", 330.000, 143.885],
    ["M9", 330.000, 147.885], ["M9", 330.000, 151.885], ["M9", 338.000, 185.885], ["M9", 338.000, 189.885],
    ["M9", 338.000, 193.885], ["M9", 338.000, 197.885], ["M9", 338.000, 201.885], ["M9", 330.000, 185.885],
    ["M9", 330.000, 189.885], ["M9", 330.000, 193.885], ["M9", 330.000, 197.885], ["M9", 330.000, 201.885],
    ["M9", 338.000, 235.885], ["M9", 338.000, 239.885], ["M9", 338.000, 243.885], ["M9", 338.000, 247.885],
    ["M9", 338.000, 251.885], ["M9", 330.000, 235.885], ["M9", 330.000, 239.885], ["M9", 330.000, 243.885],
    ["M9", 330.000, 247.885], ["M9", 330.000, 251.885], ["M9", 338.000, 285.885], ["M9", 338.000, 289.885],
    ["M9", 338.000, 293.885], ["M9", 338.000, 297.885], ["M9", 338.000, 301.885], ["M9", 330.000, 285.885],
    ["M9", 330.000, 289.885], ["M9", 330.000, 293.885], ["M9", 330.000, 297.885], ["M9", 330.000, 301.885],
    ["M9", 386.000, 35.885], ["M9", 386.000, 39.885], ["M9", 386.000, 43.885], ["M9", 386.000, 47.885],
    ["M9", 386.000, 51.885], ["M9", 378.000, 35.885], ["M9", 378.000, 39.885], ["M9", 378.000, 43.885],
    ["M9", 378.000, 47.885], ["M9", 378.000, 51.885], ["M9", 386.000, 85.885], ["M9", 386.000, 89.885],
    ["M9", 386.000, 93.885], ["M9", 386.000, 97.885], ["M9", 386.000, 101.885], ["M9", 378.000, 85.885],
    ["M9", 378.000, 89.885], ["M9", 378.000, 93.885], ["M9", 378.000, 97.885], ["M9", 378.000, 101.885],
    ["M9", 386.000, 135.885], ["M9", 386.000, 139.885], ["M9", 386.000, 143.885], ["M9", 386.000, 147.885],
    ["M9", 386.000, 151.885], ["M9", 378.000, 135.885], ["M9", 378.000, 139.885], ["M9", 378.000, 143.885],
    ["M9", 378.000, 147.885], ["M9", 378.000, 151.885], ["M9", 386.000, 185.885], ["M9", 386.000, 189.885],
    ["M9", 386.000, 193.885], ["M9", 386.000, 197.885], ["M9", 386.000, 201.885], ["M9", 378.000, 185.885],
    ["M9", 378.000, 189.885], ["M9", 378.000, 193.885], ["M9", 378.000, 197.885], ["M9", 378.000, 201.885],
    ["M9", 386.000, 235.885], ["M9", 386.000, 239.885], ["M9", 386.000, 243.885], ["M9", 386.000, 247.885],
    ["M9", 386.000, 251.885], ["M9", 378.000, 235.885], ["M9", 378.000, 239.885], ["M9", 378.000, 243.885],
    ["M9", 378.000, 247.885], ["M9", 378.000, 251.885], ["M9", 386.000, 285.885], ["M9", 386.000, 289.885],
    ["M9", 386.000, 293.885], ["M9", 386.000, 297.885], ["M9", 386.000, 301.885], ["M9", 378.000, 285.885],
    ["M9", 378.000, 289.885], ["M9", 378.000, 293.885], ["M9", 378.000, 297.885], ["M9", 378.000, 301.885],
    ["M9", 434.000, 35.885], ["M9", 434.000, 39.885], ["M9", 434.000, 43.885], ["M9", 434.000, 47.885],
    ["M9", 434.000, 51.885], ["M9", 426.000, 35.885], ["M9", 426.000, 39.885], ["M9", 426.000, 43.885],
    ["M9", 426.000, 47.885], ["M9", 426.000, 51.885], ["M9", 434.000, 85.885], ["M9", 434.000, 89.885],
    ["M9", 434.000, 93.885], ["M9", 434.000, 97.885], ["M9", 434.000, 101.885], ["M9", 426.000, 85.885],
    ["M9", 426.000, 89.885], ["M9", 426.000, 93.885], ["M9", 426.000, 97.885], ["M9", 426.000, 101.885],
    ["M9", 434.000, 135.885], ["M9", 434.000, 139.885], ["M9", 434.000, 143.885], ["M9", 434.000, 147.885],
    ["M9", 434.000, 151.885], ["M9", 426.000, 135.885], ["M9", 426.000, 139.885], ["M9", 426.000, 143.885],
    ["M9", 426.000, 147.885], ["M9", 426.000, 151.885], ["M9", 434.000, 185.885], ["M9", 434.000, 189.885],
    ["M9", 434.000, 193.885], ["M9", 434.000, 197.885], ["M9", 434.000, 201.885], ["M9", 426.000, 185.885],
    ["M9", 426.000, 189.885], ["M9", 426.000, 193.885], ["M9", 426.000, 197.885], ["M9", 426.000, 201.885],
    ["M9", 434.000, 235.885], ["M9", 434.000, 239.885], ["M9", 434.000, 243.885], ["M9", 434.000, 247.885],
    ["M9", 434.000, 251.885], ["M9", 426.000, 235.885], ["M9", 426.000, 239.885], ["M9", 426.000, 243.885],
    ["M9", 426.000, 247.885], ["M9", 426.000, 251.885], ["M9", 434.000, 285.885], ["M9", 434.000, 289.885],
    ["M9", 434.000, 293.885], ["M9", 434.000, 297.885], ["M9", 434.000, 301.885], ["M9", 426.000, 285.885],
    ["M9", 426.000, 289.885], ["M9", 426.000, 293.885], ["M9", 426.000, 297.885], ["M9", 426.000, 301.885],
]
