include = "signoff/bary_top.limits.toml"
design = "designs/bary_top.json"

[files]
synth = "build/bary_top/synth.v"
def = "build/bary_top/6_final.def"
gds = "build/bary_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bary_tile"
lef = "build/bary_tile/views/bary_tile.lef"
gds = "build/bary_tile/6_final.gds"
lib = { slow = "build/bary_tile/views/bary_tile_ss.lib", typical = "build/bary_tile/views/bary_tile_tt.lib", fast = "build/bary_tile/views/bary_tile_ff.lib" }

# The mode file comes first: it sets the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/bary_top_func.sdc", "constraints/bary_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bary_top_shift.sdc", "constraints/bary_top.sdc"]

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

# Supply feed points of the assumed bumps (50 um per rail, each 16 um pad fed along the M9 straps beneath it),
# written by flow/bary_top/bumps.py from the routed DEF
[power]
sources.VDD = [
    ["M9", 22.000, 9.535], ["M9", 22.000, 13.535], ["M9", 22.000, 17.535], ["M9", 22.000, 21.535],
    ["M9", 22.000, 25.535], ["M9", 14.000, 9.535], ["M9", 14.000, 13.535], ["M9", 14.000, 17.535],
    ["M9", 14.000, 21.535], ["M9", 14.000, 25.535], ["M9", 22.000, 59.535], ["M9", 22.000, 63.535],
    ["M9", 22.000, 67.535], ["M9", 22.000, 71.535], ["M9", 22.000, 75.535], ["M9", 14.000, 59.535],
    ["M9", 14.000, 63.535], ["M9", 14.000, 67.535], ["M9", 14.000, 71.535], ["M9", 14.000, 75.535],
    ["M9", 22.000, 109.535], ["M9", 22.000, 113.535], ["M9", 22.000, 117.535], ["M9", 22.000, 121.535],
    ["M9", 22.000, 125.535], ["M9", 14.000, 109.535], ["M9", 14.000, 113.535], ["M9", 14.000, 117.535],
    ["M9", 14.000, 121.535], ["M9", 14.000, 125.535], ["M9", 22.000, 159.535], ["M9", 22.000, 163.535],
    ["M9", 22.000, 167.535], ["M9", 22.000, 171.535], ["M9", 22.000, 175.535], ["M9", 14.000, 159.535],
    ["M9", 14.000, 163.535], ["M9", 14.000, 167.535], ["M9", 14.000, 171.535], ["M9", 14.000, 175.535],
    ["M9", 22.000, 209.535], ["M9", 22.000, 213.535], ["M9", 22.000, 217.535], ["M9", 22.000, 221.535],
    ["M9", 22.000, 225.535], ["M9", 14.000, 209.535], ["M9", 14.000, 213.535], ["M9", 14.000, 217.535],
    ["M9", 14.000, 221.535], ["M9", 14.000, 225.535], ["M9", 22.000, 259.535], ["M9", 22.000, 263.535],
    ["M9", 22.000, 267.535], ["M9", 22.000, 271.535], ["M9", 22.000, 275.535], ["M9", 14.000, 259.535],
    ["M9", 14.000, 263.535], ["M9", 14.000, 267.535], ["M9", 14.000, 271.535], ["M9", 14.000, 275.535],
    ["M9", 22.000, 309.535], ["M9", 22.000, 313.535], ["M9", 22.000, 317.535], ["M9", 22.000, 321.535],
    ["M9", 22.000, 325.535], ["M9", 14.000, 309.535], ["M9", 14.000, 313.535], ["M9", 14.000, 317.535],
    ["M9", 14.000, 321.535], ["M9", 14.000, 325.535], ["M9", 70.000, 9.535], ["M9", 70.000, 13.535],
    ["M9", 70.000, 17.535], ["M9", 70.000, 21.535], ["M9", 70.000, 25.535], ["M9", 62.000, 9.535],
    ["M9", 62.000, 13.535], ["M9", 62.000, 17.535], ["M9", 62.000, 21.535], ["M9", 62.000, 25.535],
    ["M9", 70.000, 59.535], ["M9", 70.000, 63.535], ["M9", 70.000, 67.535], ["M9", 70.000, 71.535],
    ["M9", 70.000, 75.535], ["M9", 62.000, 59.535], ["M9", 62.000, 63.535], ["M9", 62.000, 67.535],
    ["M9", 62.000, 71.535], ["M9", 62.000, 75.535], ["M9", 70.000, 109.535], ["M9", 70.000, 113.535],
    ["M9", 70.000, 117.535], ["M9", 70.000, 121.535], ["M9", 70.000, 125.535], ["M9", 62.000, 109.535],
    ["M9", 62.000, 113.535], ["M9", 62.000, 117.535], ["M9", 62.000, 121.535], ["M9", 62.000, 125.535],
    ["M9", 70.000, 159.535], ["M9", 70.000, 163.535], ["M9", 70.000, 167.535], ["M9", 70.000, 171.535],
    ["M9", 70.000, 175.535], ["M9", 62.000, 159.535], ["M9", 62.000, 163.535], ["M9", 62.000, 167.535],
    ["M9", 62.000, 171.535], ["M9", 62.000, 175.535], ["M9", 70.000, 209.535], ["M9", 70.000, 213.535],
    ["M9", 70.000, 217.535], ["M9", 70.000, 221.535], ["M9", 70.000, 225.535], ["M9", 62.000, 209.535],
    ["M9", 62.000, 213.535], ["M9", 62.000, 217.535], ["M9", 62.000, 221.535], ["M9", 62.000, 225.535],
    ["M9", 70.000, 259.535], ["M9", 70.000, 263.535], ["M9", 70.000, 267.535], ["M9", 70.000, 271.535],
    ["M9", 70.000, 275.535], ["M9", 62.000, 259.535], ["M9", 62.000, 263.535], ["M9", 62.000, 267.535],
    ["M9", 62.000, 271.535], ["M9", 62.000, 275.535], ["M9", 70.000, 309.535], ["M9", 70.000, 313.535],
    ["M9", 70.000, 317.535], ["M9", 70.000, 321.535], ["M9", 70.000, 325.535], ["M9", 62.000, 309.535],
    ["M9", 62.000, 313.535], ["M9", 62.000, 317.535], ["M9", 62.000, 321.535], ["M9", 62.000, 325.535],
    ["M9", 118.000, 9.535], ["M9", 118.000, 13.535], ["M9", 118.000, 17.535], ["M9", 118.000, 21.535],
    ["M9", 118.000, 25.535], ["M9", 110.000, 9.535], ["M9", 110.000, 13.535], ["M9", 110.000, 17.535],
    ["M9", 110.000, 21.535], ["M9", 110.000, 25.535], ["M9", 118.000, 59.535], ["M9", 118.000, 63.535],
    ["M9", 118.000, 67.535], ["M9", 118.000, 71.535], ["M9", 118.000, 75.535], ["M9", 110.000, 59.535],
    ["M9", 110.000, 63.535], ["M9", 110.000, 67.535], ["M9", 110.000, 71.535], ["M9", 110.000, 75.535],
    ["M9", 118.000, 109.535], ["M9", 118.000, 113.535], ["M9", 118.000, 117.535], ["M9", 118.000, 121.535],
    ["M9", 118.000, 125.535], ["M9", 110.000, 109.535], ["M9", 110.000, 113.535], ["M9", 110.000, 117.535],
    ["M9", 110.000, 121.535], ["M9", 110.000, 125.535], ["M9", 118.000, 159.535], ["M9", 118.000, 163.535],
    ["M9", 118.000, 167.535], ["M9", 118.000, 171.535], ["M9", 118.000, 175.535], ["M9", 110.000, 159.535],
    ["M9", 110.000, 163.535], ["M9", 110.000, 167.535], ["M9", 110.000, 171.535], ["M9", 110.000, 175.535],
    ["M9", 118.000, 209.535], ["M9", 118.000, 213.535], ["M9", 118.000, 217.535], ["M9", 118.000, 221.535],
    ["M9", 118.000, 225.535], ["M9", 110.000, 209.535], ["M9", 110.000, 213.535], ["M9", 110.000, 217.535],
    ["M9", 110.000, 221.535], ["M9", 110.000, 225.535], ["M9", 118.000, 259.535], ["M9", 118.000, 263.535],
    ["M9", 118.000, 267.535], ["M9", 118.000, 271.535], ["M9", 118.000, 275.535], ["M9", 110.000, 259.535],
    ["M9", 110.000, 263.535], ["M9", 110.000, 267.535], ["M9", 110.000, 271.535], ["M9", 110.000, 275.535],
    ["M9", 118.000, 309.535], ["M9", 118.000, 313.535], ["M9", 118.000, 317.535], ["M9", 118.000, 321.535],
    ["M9", 118.000, 325.535], ["M9", 110.000, 309.535], ["M9", 110.000, 313.535], ["M9", 110.000, 317.535],
    ["M9", 110.000, 321.535], ["M9", 110.000, 325.535], ["M9", 166.000, 9.535], ["M9", 166.000, 13.535],
    ["M9", 166.000, 17.535], ["M9", 166.000, 21.535], ["M9", 166.000, 25.535], ["M9", 158.000, 9.535],
    ["M9", 158.000, 13.535], ["M9", 158.000, 17.535], ["M9", 158.000, 21.535], ["M9", 158.000, 25.535],
    ["M9", 166.000, 59.535], ["M9", 166.000, 63.535], ["M9", 166.000, 67.535], ["M9", 166.000, 71.535],
    ["M9", 166.000, 75.535], ["M9", 158.000, 59.535], ["M9", 158.000, 63.535], ["M9", 158.000, 67.535],
    ["M9", 158.000, 71.535], ["M9", 158.000, 75.535], ["M9", 166.000, 109.535], ["M9", 166.000, 113.535],
    ["M9", 166.000, 117.535], ["M9", 166.000, 121.535], ["M9", 166.000, 125.535], ["M9", 158.000, 109.535],
    ["M9", 158.000, 113.535], ["M9", 158.000, 117.535], ["M9", 158.000, 121.535], ["M9", 158.000, 125.535],
    ["M9", 166.000, 159.535], ["M9", 166.000, 163.535], ["M9", 166.000, 167.535], ["M9", 166.000, 171.535],
    ["M9", 166.000, 175.535], ["M9", 158.000, 159.535], ["M9", 158.000, 163.535], ["M9", 158.000, 167.535],
    ["M9", 158.000, 171.535], ["M9", 158.000, 175.535], ["M9", 166.000, 209.535], ["M9", 166.000, 213.535],
    ["M9", 166.000, 217.535], ["M9", 166.000, 221.535], ["M9", 166.000, 225.535], ["M9", 158.000, 209.535],
    ["M9", 158.000, 213.535], ["M9", 158.000, 217.535], ["M9", 158.000, 221.535], ["M9", 158.000, 225.535],
    ["M9", 166.000, 259.535], ["M9", 166.000, 263.535], ["M9", 166.000, 267.535], ["M9", 166.000, 271.535],
    ["M9", 166.000, 275.535], ["M9", 158.000, 259.535], ["M9", 158.000, 263.535], ["M9", 158.000, 267.535],
    ["M9", 158.000, 271.535], ["M9", 158.000, 275.535], ["M9", 166.000, 309.535], ["M9", 166.000, 313.535],
    ["M9", 166.000, 317.535], ["M9", 166.000, 321.535], ["M9", 166.000, 325.535], ["M9", 158.000, 309.535],
    ["M9", 158.000, 313.535], ["M9", 158.000, 317.535], ["M9", 158.000, 321.535], ["M9", 158.000, 325.535],
    ["M9", 222.000, 9.535], ["M9", 222.000, 13.535], ["M9", 222.000, 17.535], ["M9", 222.000, 21.535],
    ["M9", 222.000, 25.535], ["M9", 214.000, 9.535], ["M9", 214.000, 13.535], ["M9", 214.000, 17.535],
    ["M9", 214.000, 21.535], ["M9", 214.000, 25.535], ["M9", 222.000, 59.535], ["M9", 222.000, 63.535],
    ["M9", 222.000, 67.535], ["M9", 222.000, 71.535], ["M9", 222.000, 75.535], ["M9", 214.000, 59.535],
    ["M9", 214.000, 63.535], ["M9", 214.000, 67.535], ["M9", 214.000, 71.535], ["M9", 214.000, 75.535],
    ["M9", 222.000, 109.535], ["M9", 222.000, 113.535], ["M9", 222.000, 117.535], ["M9", 222.000, 121.535],
    ["M9", 222.000, 125.535], ["M9", 214.000, 109.535], ["M9", 214.000, 113.535], ["M9", 214.000, 117.535],
    ["M9", 214.000, 121.535], ["M9", 214.000, 125.535], ["M9", 222.000, 159.535], ["M9", 222.000, 163.535],
    ["M9", 222.000, 167.535], ["M9", 222.000, 171.535], ["M9", 222.000, 175.535], ["M9", 214.000, 159.535],
    ["M9", 214.000, 163.535], ["M9", 214.000, 167.535], ["M9", 214.000, 171.535], ["M9", 214.000, 175.535],
    ["M9", 222.000, 209.535], ["M9", 222.000, 213.535], ["M9", 222.000, 217.535], ["M9", 222.000, 221.535],
    ["M9", 222.000, 225.535], ["M9", 214.000, 209.535], ["M9", 214.000, 213.535], ["M9", 214.000, 217.535],
    ["M9", 214.000, 221.535], ["M9", 214.000, 225.535], ["M9", 222.000, 259.535], ["M9", 222.000, 263.535],
    ["M9", 222.000, 267.535], ["M9", 222.000, 271.535], ["M9", 222.000, 275.535], ["M9", 214.000, 259.535],
    ["M9", 214.000, 263.535], ["M9", 214.000, 267.535], ["M9", 214.000, 271.535], ["M9", 214.000, 275.535],
    ["M9", 222.000, 309.535], ["M9", 222.000, 313.535], ["M9", 222.000, 317.535], ["M9", 222.000, 321.535],
    ["M9", 222.000, 325.535], ["M9", 214.000, 309.535], ["M9", 214.000, 313.535], ["M9", 214.000, 317.535],
    ["M9", 214.000, 321.535], ["M9", 214.000, 325.535], ["M9", 270.000, 9.535], ["M9", 270.000, 13.535],
    ["M9", 270.000, 17.535], ["M9", 270.000, 21.535], ["M9", 270.000, 25.535], ["M9", 262.000, 9.535],
    ["M9", 262.000, 13.535], ["M9", 262.000, 17.535], ["M9", 262.000, 21.535], ["M9", 262.000, 25.535],
    ["M9", 270.000, 59.535], ["M9", 270.000, 63.535], ["M9", 270.000, 67.535], ["M9", 270.000, 71.535],
    ["M9", 270.000, 75.535], ["M9", 262.000, 59.535], ["M9", 262.000, 63.535], ["M9", 262.000, 67.535],
    ["M9", 262.000, 71.535], ["M9", 262.000, 75.535], ["M9", 270.000, 109.535], ["M9", 270.000, 113.535],
    ["M9", 270.000, 117.535], ["M9", 270.000, 121.535], ["M9", 270.000, 125.535], ["M9", 262.000, 109.535],
    ["M9", 262.000, 113.535], ["M9", 262.000, 117.535], ["M9", 262.000, 121.535], ["M9", 262.000, 125.535],
    ["M9", 270.000, 159.535], ["M9", 270.000, 163.535], ["M9", 270.000, 167.535], ["M9", 270.000, 171.535],
    ["M9", 270.000, 175.535], ["M9", 262.000, 159.535], ["M9", 262.000, 163.535], ["M9", 262.000, 167.535],
    ["M9", 262.000, 171.535], ["M9", 262.000, 175.535], ["M9", 270.000, 209.535], ["M9", 270.000, 213.535],
    ["M9", 270.000, 217.535], ["M9", 270.000, 221.535], ["M9", 270.000, 225.535], ["M9", 262.000, 209.535],
    ["M9", 262.000, 213.535], ["M9", 262.000, 217.535], ["M9", 262.000, 221.535], ["M9", 262.000, 225.535],
    ["M9", 270.000, 259.535], ["M9", 270.000, 263.535], ["M9", 270.000, 267.535], ["M9", 270.000, 271.535],
    ["M9", 270.000, 275.535], ["M9", 262.000, 259.535], ["M9", 262.000, 263.535], ["M9", 262.000, 267.535],
    ["M9", 262.000, 271.535], ["M9", 262.000, 275.535], ["M9", 270.000, 309.535], ["M9", 270.000, 313.535],
    ["M9", 270.000, 317.535], ["M9", 270.000, 321.535], ["M9", 270.000, 325.535], ["M9", 262.000, 309.535],
    ["M9", 262.000, 313.535], ["M9", 262.000, 317.535], ["M9", 262.000, 321.535], ["M9", 262.000, 325.535],
    ["M9", 318.000, 9.535], ["M9", 318.000, 13.535], ["M9", 318.000, 17.535], ["M9", 318.000, 21.535],
    ["M9", 318.000, 25.535], ["M9", 310.000, 9.535], ["M9", 310.000, 13.535], ["M9", 310.000, 17.535],
    ["M9", 310.000, 21.535], ["M9", 310.000, 25.535], ["M9", 318.000, 59.535], ["M9", 318.000, 63.535],
    ["M9", 318.000, 67.535], ["M9", 318.000, 71.535], ["M9", 318.000, 75.535], ["M9", 310.000, 59.535],
    ["M9", 310.000, 63.535], ["M9", 310.000, 67.535], ["M9", 310.000, 71.535], ["M9", 310.000, 75.535],
    ["M9", 318.000, 109.535], ["M9", 318.000, 113.535], ["M9", 318.000, 117.535], ["M9", 318.000, 121.535],
    ["M9", 318.000, 125.535], ["M9", 310.000, 109.535], ["M9", 310.000, 113.535], ["M9", 310.000, 117.535],
    ["M9", 310.000, 121.535], ["M9", 310.000, 125.535], ["M9", 318.000, 159.535], ["M9", 318.000, 163.535],
    ["M9", 318.000, 167.535], ["M9", 318.000, 171.535], ["M9", 318.000, 175.535], ["M9", 310.000, 159.535],
    ["M9", 310.000, 163.535], ["M9", 310.000, 167.535], ["M9", 310.000, 171.535], ["M9", 310.000, 175.535],
    ["M9", 318.000, 209.535], ["M9", 318.000, 213.535], ["M9", 318.000, 217.535], ["M9", 318.000, 221.535],
    ["M9", 318.000, 225.535], ["M9", 310.000, 209.535], ["M9", 310.000, 213.535], ["M9", 310.000, 217.535],
    ["M9", 310.000, 221.535], ["M9", 310.000, 225.535], ["M9", 318.000, 259.535], ["M9", 318.000, 263.535],
    ["M9", 318.000, 267.535], ["M9", 318.000, 271.535], ["M9", 318.000, 275.535], ["M9", 310.000, 259.535],
    ["M9", 310.000, 263.535], ["M9", 310.000, 267.535], ["M9", 310.000, 271.535], ["M9", 310.000, 275.535],
    ["M9", 318.000, 309.535], ["M9", 318.000, 313.535], ["M9", 318.000, 317.535], ["M9", 318.000, 321.535],
    ["M9", 318.000, 325.535], ["M9", 310.000, 309.535], ["M9", 310.000, 313.535], ["M9", 310.000, 317.535],
    ["M9", 310.000, 321.535], ["M9", 310.000, 325.535], ["M9", 366.000, 9.535], ["M9", 366.000, 13.535],
    ["M9", 366.000, 17.535], ["M9", 366.000, 21.535], ["M9", 366.000, 25.535], ["M9", 358.000, 9.535],
    ["M9", 358.000, 13.535], ["M9", 358.000, 17.535], ["M9", 358.000, 21.535], ["M9", 358.000, 25.535],
    ["M9", 366.000, 59.535], ["M9", 366.000, 63.535], ["M9", 366.000, 67.535], ["M9", 366.000, 71.535],
    ["M9", 366.000, 75.535], ["M9", 358.000, 59.535], ["M9", 358.000, 63.535], ["M9", 358.000, 67.535],
    ["M9", 358.000, 71.535], ["M9", 358.000, 75.535], ["M9", 366.000, 109.535], ["M9", 366.000, 113.535],
    ["M9", 366.000, 117.535], ["M9", 366.000, 121.535], ["M9", 366.000, 125.535], ["M9", 358.000, 109.535],
    ["M9", 358.000, 113.535], ["M9", 358.000, 117.535], ["M9", 358.000, 121.535], ["M9", 358.000, 125.535],
    ["M9", 366.000, 159.535], ["M9", 366.000, 163.535], ["M9", 366.000, 167.535], ["M9", 366.000, 171.535],
    ["M9", 366.000, 175.535], ["M9", 358.000, 159.535], ["M9", 358.000, 163.535], ["M9", 358.000, 167.535],
    ["M9", 358.000, 171.535], ["M9", 358.000, 175.535], ["M9", 366.000, 209.535], ["M9", 366.000, 213.535],
    ["M9", 366.000, 217.535], ["M9", 366.000, 221.535], ["M9", 366.000, 225.535], ["M9", 358.000, 209.535],
    ["M9", 358.000, 213.535], ["M9", 358.000, 217.535], ["M9", 358.000, 221.535], ["M9", 358.000, 225.535],
    ["M9", 366.000, 259.535], ["M9", 366.000, 263.535], ["M9", 366.000, 267.535], ["M9", 366.000, 271.535],
    ["M9", 366.000, 275.535], ["M9", 358.000, 259.535], ["M9", 358.000, 263.535], ["M9", 358.000, 267.535],
    ["M9", 358.000, 271.535], ["M9", 358.000, 275.535], ["M9", 366.000, 309.535], ["M9", 366.000, 313.535],
    ["M9", 366.000, 317.535], ["M9", 366.000, 321.535], ["M9", 366.000, 325.535], ["M9", 358.000, 309.535],
    ["M9", 358.000, 313.535], ["M9", 358.000, 317.535], ["M9", 358.000, 321.535], ["M9", 358.000, 325.535],
    ["M9", 422.000, 9.535], ["M9", 422.000, 13.535], ["M9", 422.000, 17.535], ["M9", 422.000, 21.535],
    ["M9", 422.000, 25.535], ["M9", 414.000, 9.535], ["M9", 414.000, 13.535], ["M9", 414.000, 17.535],
    ["M9", 414.000, 21.535], ["M9", 414.000, 25.535], ["M9", 422.000, 59.535], ["M9", 422.000, 63.535],
    ["M9", 422.000, 67.535], ["M9", 422.000, 71.535], ["M9", 422.000, 75.535], ["M9", 414.000, 59.535],
    ["M9", 414.000, 63.535], ["M9", 414.000, 67.535], ["M9", 414.000, 71.535], ["M9", 414.000, 75.535],
    ["M9", 422.000, 109.535], ["M9", 422.000, 113.535], ["M9", 422.000, 117.535], ["M9", 422.000, 121.535],
    ["M9", 422.000, 125.535], ["M9", 414.000, 109.535], ["M9", 414.000, 113.535], ["M9", 414.000, 117.535],
    ["M9", 414.000, 121.535], ["M9", 414.000, 125.535], ["M9", 422.000, 159.535], ["M9", 422.000, 163.535],
    ["M9", 422.000, 167.535], ["M9", 422.000, 171.535], ["M9", 422.000, 175.535], ["M9", 414.000, 159.535],
    ["M9", 414.000, 163.535], ["M9", 414.000, 167.535], ["M9", 414.000, 171.535], ["M9", 414.000, 175.535],
    ["M9", 422.000, 209.535], ["M9", 422.000, 213.535], ["M9", 422.000, 217.535], ["M9", 422.000, 221.535],
    ["M9", 422.000, 225.535], ["M9", 414.000, 209.535], ["M9", 414.000, 213.535], ["M9", 414.000, 217.535],
    ["M9", 414.000, 221.535], ["M9", 414.000, 225.535], ["M9", 422.000, 259.535], ["M9", 422.000, 263.535],
    ["M9", 422.000, 267.535], ["M9", 422.000, 271.535], ["M9", 422.000, 275.535], ["M9", 414.000, 259.535],
    ["M9", 414.000, 263.535], ["M9", 414.000, 267.535], ["M9", 414.000, 271.535], ["M9", 414.000, 275.535],
    ["M9", 422.000, 309.535], ["M9", 422.000, 313.535], ["M9", 422.000, 317.535], ["M9", 422.000, 321.535],
    ["M9", 422.000, 325.535], ["M9", 414.000, 309.535], ["M9", 414.000, 313.535], ["M9", 414.000, 317.535],
    ["M9", 414.000, 321.535], ["M9", 414.000, 325.535], ["M9", 470.000, 9.535], ["M9", 470.000, 13.535],
    ["M9", 470.000, 17.535], ["M9", 470.000, 21.535], ["M9", 470.000, 25.535], ["M9", 462.000, 9.535],
    ["M9", 462.000, 13.535], ["M9", 462.000, 17.535], ["M9", 462.000, 21.535], ["M9", 462.000, 25.535],
    ["M9", 470.000, 59.535], ["M9", 470.000, 63.535], ["M9", 470.000, 67.535], ["M9", 470.000, 71.535],
    ["M9", 470.000, 75.535], ["M9", 462.000, 59.535], ["M9", 462.000, 63.535], ["M9", 462.000, 67.535],
    ["M9", 462.000, 71.535], ["M9", 462.000, 75.535], ["M9", 470.000, 109.535], ["M9", 470.000, 113.535],
    ["M9", 470.000, 117.535], ["M9", 470.000, 121.535], ["M9", 470.000, 125.535], ["M9", 462.000, 109.535],
    ["M9", 462.000, 113.535], ["M9", 462.000, 117.535], ["M9", 462.000, 121.535], ["M9", 462.000, 125.535],
    ["M9", 470.000, 159.535], ["M9", 470.000, 163.535], ["M9", 470.000, 167.535], ["M9", 470.000, 171.535],
    ["M9", 470.000, 175.535], ["M9", 462.000, 159.535], ["M9", 462.000, 163.535], ["M9", 462.000, 167.535],
    ["M9", 462.000, 171.535], ["M9", 462.000, 175.535], ["M9", 470.000, 209.535], ["M9", 470.000, 213.535],
    ["M9", 470.000, 217.535], ["M9", 470.000, 221.535], ["M9", 470.000, 225.535], ["M9", 462.000, 209.535],
    ["M9", 462.000, 213.535], ["M9", 462.000, 217.535], ["M9", 462.000, 221.535], ["M9", 462.000, 225.535],
    ["M9", 470.000, 259.535], ["M9", 470.000, 263.535], ["M9", 470.000, 267.535], ["M9", 470.000, 271.535],
    ["M9", 470.000, 275.535], ["M9", 462.000, 259.535], ["M9", 462.000, 263.535], ["M9", 462.000, 267.535],
    ["M9", 462.000, 271.535], ["M9", 462.000, 275.535], ["M9", 470.000, 309.535], ["M9", 470.000, 313.535],
    ["M9", 470.000, 317.535], ["M9", 470.000, 321.535], ["M9", 470.000, 325.535], ["M9", 462.000, 309.535],
    ["M9", 462.000, 313.535], ["M9", 462.000, 317.535], ["M9", 462.000, 321.535], ["M9", 462.000, 325.535],
]
sources.VSS = [
    ["M9", 42.000, 34.535], ["M9", 42.000, 38.535], ["M9", 42.000, 42.535], ["M9", 42.000, 46.535],
    ["M9", 42.000, 50.535], ["M9", 34.000, 34.535], ["M9", 34.000, 38.535], ["M9", 34.000, 42.535],
    ["M9", 34.000, 46.535], ["M9", 34.000, 50.535], ["M9", 42.000, 84.535], ["M9", 42.000, 88.535],
    ["M9", 42.000, 92.535], ["M9", 42.000, 96.535], ["M9", 42.000, 100.535], ["M9", 34.000, 84.535],
    ["M9", 34.000, 88.535], ["M9", 34.000, 92.535], ["M9", 34.000, 96.535], ["M9", 34.000, 100.535],
    ["M9", 42.000, 134.535], ["M9", 42.000, 138.535], ["M9", 42.000, 142.535], ["M9", 42.000, 146.535],
    ["M9", 42.000, 150.535], ["M9", 34.000, 134.535], ["M9", 34.000, 138.535], ["M9", 34.000, 142.535],
    ["M9", 34.000, 146.535], ["M9", 34.000, 150.535], ["M9", 42.000, 184.535], ["M9", 42.000, 188.535],
    ["M9", 42.000, 192.535], ["M9", 42.000, 196.535], ["M9", 42.000, 200.535], ["M9", 34.000, 184.535],
    ["M9", 34.000, 188.535], ["M9", 34.000, 192.535], ["M9", 34.000, 196.535], ["M9", 34.000, 200.535],
    ["M9", 42.000, 234.535], ["M9", 42.000, 238.535], ["M9", 42.000, 242.535], ["M9", 42.000, 246.535],
    ["M9", 42.000, 250.535], ["M9", 34.000, 234.535], ["M9", 34.000, 238.535], ["M9", 34.000, 242.535],
    ["M9", 34.000, 246.535], ["M9", 34.000, 250.535], ["M9", 42.000, 284.535], ["M9", 42.000, 288.535],
    ["M9", 42.000, 292.535], ["M9", 42.000, 296.535], ["M9", 42.000, 300.535], ["M9", 34.000, 284.535],
    ["M9", 34.000, 288.535], ["M9", 34.000, 292.535], ["M9", 34.000, 296.535], ["M9", 34.000, 300.535],
    ["M9", 90.000, 34.535], ["M9", 90.000, 38.535], ["M9", 90.000, 42.535], ["M9", 90.000, 46.535],
    ["M9", 90.000, 50.535], ["M9", 82.000, 34.535], ["M9", 82.000, 38.535], ["M9", 82.000, 42.535],
    ["M9", 82.000, 46.535], ["M9", 82.000, 50.535], ["M9", 90.000, 84.535], ["M9", 90.000, 88.535],
    ["M9", 90.000, 92.535], ["M9", 90.000, 96.535], ["M9", 90.000, 100.535], ["M9", 82.000, 84.535],
    ["M9", 82.000, 88.535], ["M9", 82.000, 92.535], ["M9", 82.000, 96.535], ["M9", 82.000, 100.535],
    ["M9", 90.000, 134.535], ["M9", 90.000, 138.535], ["M9", 90.000, 142.535], ["M9", 90.000, 146.535],
    ["M9", 90.000, 150.535], ["M9", 82.000, 134.535], ["M9", 82.000, 138.535], ["M9", 82.000, 142.535],
    ["M9", 82.000, 146.535], ["M9", 82.000, 150.535], ["M9", 90.000, 184.535], ["M9", 90.000, 188.535],
    ["M9", 90.000, 192.535], ["M9", 90.000, 196.535], ["M9", 90.000, 200.535], ["M9", 82.000, 184.535],
    ["M9", 82.000, 188.535], ["M9", 82.000, 192.535], ["M9", 82.000, 196.535], ["M9", 82.000, 200.535],
    ["M9", 90.000, 234.535], ["M9", 90.000, 238.535], ["M9", 90.000, 242.535], ["M9", 90.000, 246.535],
    ["M9", 90.000, 250.535], ["M9", 82.000, 234.535], ["M9", 82.000, 238.535], ["M9", 82.000, 242.535],
    ["M9", 82.000, 246.535], ["M9", 82.000, 250.535], ["M9", 90.000, 284.535], ["M9", 90.000, 288.535],
    ["M9", 90.000, 292.535], ["M9", 90.000, 296.535], ["M9", 90.000, 300.535], ["M9", 82.000, 284.535],
    ["M9", 82.000, 288.535], ["M9", 82.000, 292.535], ["M9", 82.000, 296.535], ["M9", 82.000, 300.535],
    ["M9", 146.000, 34.535], ["M9", 146.000, 38.535], ["M9", 146.000, 42.535], ["M9", 146.000, 46.535],
    ["M9", 146.000, 50.535], ["M9", 138.000, 34.535], ["M9", 138.000, 38.535], ["M9", 138.000, 42.535],
    ["M9", 138.000, 46.535], ["M9", 138.000, 50.535], ["M9", 146.000, 84.535], ["M9", 146.000, 88.535],
    ["M9", 146.000, 92.535], ["M9", 146.000, 96.535], ["M9", 146.000, 100.535], ["M9", 138.000, 84.535],
    ["M9", 138.000, 88.535], ["M9", 138.000, 92.535], ["M9", 138.000, 96.535], ["M9", 138.000, 100.535],
    ["M9", 146.000, 134.535], ["M9", 146.000, 138.535], ["M9", 146.000, 142.535], ["M9", 146.000, 146.535],
    ["M9", 146.000, 150.535], ["M9", 138.000, 134.535], ["M9", 138.000, 138.535], ["M9", 138.000, 142.535],
    ["M9", 138.000, 146.535], ["M9", 138.000, 150.535], ["M9", 146.000, 184.535], ["M9", 146.000, 188.535],
    ["M9", 146.000, 192.535], ["M9", 146.000, 196.535], ["M9", 146.000, 200.535], ["M9", 138.000, 184.535],
    ["M9", 138.000, 188.535], ["M9", 138.000, 192.535], ["M9", 138.000, 196.535], ["M9", 138.000, 200.535],
    ["M9", 146.000, 234.535], ["M9", 146.000, 238.535], ["M9", 146.000, 242.535], ["M9", 146.000, 246.535],
    ["M9", 146.000, 250.535], ["M9", 138.000, 234.535], ["M9", 138.000, 238.535], ["M9", 138.000, 242.535],
    ["M9", 138.000, 246.535], ["M9", 138.000, 250.535], ["M9", 146.000, 284.535], ["M9", 146.000, 288.535],
    ["M9", 146.000, 292.535], ["M9", 146.000, 296.535], ["M9", 146.000, 300.535], ["M9", 138.000, 284.535],
    ["M9", 138.000, 288.535], ["M9", 138.000, 292.535], ["M9", 138.000, 296.535], ["M9", 138.000, 300.535],
    ["M9", 194.000, 34.535], ["M9", 194.000, 38.535], ["M9", 194.000, 42.535], ["M9", 194.000, 46.535],
    ["M9", 194.000, 50.535], ["M9", 186.000, 34.535], ["M9", 186.000, 38.535], ["M9", 186.000, 42.535],
    ["M9", 186.000, 46.535], ["M9", 186.000, 50.535], ["M9", 194.000, 84.535], ["M9", 194.000, 88.535],
    ["M9", 194.000, 92.535], ["M9", 194.000, 96.535], ["M9", 194.000, 100.535], ["M9", 186.000, 84.535],
    ["M9", 186.000, 88.535], ["M9", 186.000, 92.535], ["M9", 186.000, 96.535], ["M9", 186.000, 100.535],
    ["M9", 194.000, 134.535], ["M9", 194.000, 138.535], ["M9", 194.000, 142.535], ["M9", 194.000, 146.535],
    ["M9", 194.000, 150.535], ["M9", 186.000, 134.535], ["M9", 186.000, 138.535], ["M9", 186.000, 142.535],
    ["M9", 186.000, 146.535], ["M9", 186.000, 150.535], ["M9", 194.000, 184.535], ["M9", 194.000, 188.535],
    ["M9", 194.000, 192.535], ["M9", 194.000, 196.535], ["M9", 194.000, 200.535], ["M9", 186.000, 184.535],
    ["M9", 186.000, 188.535], ["M9", 186.000, 192.535], ["M9", 186.000, 196.535], ["M9", 186.000, 200.535],
    ["M9", 194.000, 234.535], ["M9", 194.000, 238.535], ["M9", 194.000, 242.535], ["M9", 194.000, 246.535],
    ["M9", 194.000, 250.535], ["M9", 186.000, 234.535], ["M9", 186.000, 238.535], ["M9", 186.000, 242.535],
    ["M9", 186.000, 246.535], ["M9", 186.000, 250.535], ["M9", 194.000, 284.535], ["M9", 194.000, 288.535],
    ["M9", 194.000, 292.535], ["M9", 194.000, 296.535], ["M9", 194.000, 300.535], ["M9", 186.000, 284.535],
    ["M9", 186.000, 288.535], ["M9", 186.000, 292.535], ["M9", 186.000, 296.535], ["M9", 186.000, 300.535],
    ["M9", 242.000, 34.535], ["M9", 242.000, 38.535], ["M9", 242.000, 42.535], ["M9", 242.000, 46.535],
    ["M9", 242.000, 50.535], ["M9", 234.000, 34.535], ["M9", 234.000, 38.535], ["M9", 234.000, 42.535],
    ["M9", 234.000, 46.535], ["M9", 234.000, 50.535], ["M9", 242.000, 84.535], ["M9", 242.000, 88.535],
    ["M9", 242.000, 92.535], ["M9", 242.000, 96.535], ["M9", 242.000, 100.535], ["M9", 234.000, 84.535],
    ["M9", 234.000, 88.535], ["M9", 234.000, 92.535], ["M9", 234.000, 96.535], ["M9", 234.000, 100.535],
    ["M9", 242.000, 134.535], ["M9", 242.000, 138.535], ["M9", 242.000, 142.535], ["M9", 242.000, 146.535],
    ["M9", 242.000, 150.535], ["M9", 234.000, 134.535], ["M9", 234.000, 138.535], ["M9", 234.000, 142.535],
    ["M9", 234.000, 146.535], ["M9", 234.000, 150.535], ["M9", 242.000, 184.535], ["M9", 242.000, 188.535],
    ["M9", 242.000, 192.535], ["M9", 242.000, 196.535], ["M9", 242.000, 200.535], ["M9", 234.000, 184.535],
    ["M9", 234.000, 188.535], ["M9", 234.000, 192.535], ["M9", 234.000, 196.535], ["M9", 234.000, 200.535],
    ["M9", 242.000, 234.535], ["M9", 242.000, 238.535], ["M9", 242.000, 242.535], ["M9", 242.000, 246.535],
    ["M9", 242.000, 250.535], ["M9", 234.000, 234.535], ["M9", 234.000, 238.535], ["M9", 234.000, 242.535],
    ["M9", 234.000, 246.535], ["M9", 234.000, 250.535], ["M9", 242.000, 284.535], ["M9", 242.000, 288.535],
    ["M9", 242.000, 292.535], ["M9", 242.000, 296.535], ["M9", 242.000, 300.535], ["M9", 234.000, 284.535],
    ["M9", 234.000, 288.535], ["M9", 234.000, 292.535], ["M9", 234.000, 296.535], ["M9", 234.000, 300.535],
    ["M9", 290.000, 34.535], ["M9", 290.000, 38.535], ["M9", 290.000, 42.535], ["M9", 290.000, 46.535],
    ["M9", 290.000, 50.535], ["M9", 282.000, 34.535], ["M9", 282.000, 38.535], ["M9", 282.000, 42.535],
    ["M9", 282.000, 46.535], ["M9", 282.000, 50.535], ["M9", 290.000, 84.535], ["M9", 290.000, 88.535],
    ["M9", 290.000, 92.535], ["M9", 290.000, 96.535], ["M9", 290.000, 100.535], ["M9", 282.000, 84.535],
    ["M9", 282.000, 88.535], ["M9", 282.000, 92.535], ["M9", 282.000, 96.535], ["M9", 282.000, 100.535],
    ["M9", 290.000, 134.535], ["M9", 290.000, 138.535], ["M9", 290.000, 142.535], ["M9", 290.000, 146.535],
    ["M9", 290.000, 150.535], ["M9", 282.000, 134.535], ["M9", 282.000, 138.535], ["M9", 282.000, 142.535],
    ["M9", 282.000, 146.535], ["M9", 282.000, 150.535], ["M9", 290.000, 184.535], ["M9", 290.000, 188.535],
    ["M9", 290.000, 192.535], ["M9", 290.000, 196.535], ["M9", 290.000, 200.535], ["M9", 282.000, 184.535],
    ["M9", 282.000, 188.535], ["M9", 282.000, 192.535], ["M9", 282.000, 196.535], ["M9", 282.000, 200.535],
    ["M9", 290.000, 234.535], ["M9", 290.000, 238.535], ["M9", 290.000, 242.535], ["M9", 290.000, 246.535],
    ["M9", 290.000, 250.535], ["M9", 282.000, 234.535], ["M9", 282.000, 238.535], ["M9", 282.000, 242.535],
    ["M9", 282.000, 246.535], ["M9", 282.000, 250.535], ["M9", 290.000, 284.535], ["M9", 290.000, 288.535],
    ["M9", 290.000, 292.535], ["M9", 290.000, 296.535], ["M9", 290.000, 300.535], ["M9", 282.000, 284.535],
    ["M9", 282.000, 288.535], ["M9", 282.000, 292.535], ["M9", 282.000, 296.535], ["M9", 282.000, 300.535],
    ["M9", 346.000, 34.535], ["M9", 346.000, 38.535], ["M9", 346.000, 42.535], ["M9", 346.000, 46.535],
    ["M9", 346.000, 50.535], ["M9", 338.000, 34.535], ["M9", 338.000, 38.535], ["M9", 338.000, 42.535],
    ["M9", 338.000, 46.535], ["M9", 338.000, 50.535], ["M9", 346.000, 84.535], ["M9", 346.000, 88.535],
    ["M9", 346.000, 92.535], ["M9", 346.000, 96.535], ["M9", 346.000, 100.535], ["M9", 338.000, 84.535],
    ["M9", 338.000, 88.535], ["M9", 338.000, 92.535], ["M9", 338.000, 96.535], ["M9", 338.000, 100.535],
    ["M9", 346.000, 134.535], ["M9", 346.000, 138.535], ["M9", 346.000, 142.535], ["M9", 346.000, 146.535],
    ["M9", 346.000, 150.535], ["M9", 338.000, 134.535], ["M9", 338.000, 138.535], ["M9", 338.000, 142.535],
    ["M9", 338.000, 146.535], ["M9", 338.000, 150.535], ["M9", 346.000, 184.535], ["M9", 346.000, 188.535],
    ["M9", 346.000, 192.535], ["M9", 346.000, 196.535], ["M9", 346.000, 200.535], ["M9", 338.000, 184.535],
    ["M9", 338.000, 188.535], ["M9", 338.000, 192.535], ["M9", 338.000, 196.535], ["M9", 338.000, 200.535],
    ["M9", 346.000, 234.535], ["M9", 346.000, 238.535], ["M9", 346.000, 242.535], ["M9", 346.000, 246.535],
    ["M9", 346.000, 250.535], ["M9", 338.000, 234.535], ["M9", 338.000, 238.535], ["M9", 338.000, 242.535],
    ["M9", 338.000, 246.535], ["M9", 338.000, 250.535], ["M9", 346.000, 284.535], ["M9", 346.000, 288.535],
    ["M9", 346.000, 292.535], ["M9", 346.000, 296.535], ["M9", 346.000, 300.535], ["M9", 338.000, 284.535],
    ["M9", 338.000, 288.535], ["M9", 338.000, 292.535], ["M9", 338.000, 296.535], ["M9", 338.000, 300.535],
    ["M9", 394.000, 34.535], ["M9", 394.000, 38.535], ["M9", 394.000, 42.535], ["M9", 394.000, 46.535],
    ["M9", 394.000, 50.535], ["M9", 386.000, 34.535], ["M9", 386.000, 38.535], ["M9", 386.000, 42.535],
    ["M9", 386.000, 46.535], ["M9", 386.000, 50.535], ["M9", 394.000, 84.535], ["M9", 394.000, 88.535],
    ["M9", 394.000, 92.535], ["M9", 394.000, 96.535], ["M9", 394.000, 100.535], ["M9", 386.000, 84.535],
    ["M9", 386.000, 88.535], ["M9", 386.000, 92.535], ["M9", 386.000, 96.535], ["M9", 386.000, 100.535],
    ["M9", 394.000, 134.535], ["M9", 394.000, 138.535], ["M9", 394.000, 142.535], ["M9", 394.000, 146.535],
    ["M9", 394.000, 150.535], ["M9", 386.000, 134.535], ["M9", 386.000, 138.535], ["M9", 386.000, 142.535],
    ["M9", 386.000, 146.535], ["M9", 386.000, 150.535], ["M9", 394.000, 184.535], ["M9", 394.000, 188.535],
    ["M9", 394.000, 192.535], ["M9", 394.000, 196.535], ["M9", 394.000, 200.535], ["M9", 386.000, 184.535],
    ["M9", 386.000, 188.535], ["M9", 386.000, 192.535], ["M9", 386.000, 196.535], ["M9", 386.000, 200.535],
    ["M9", 394.000, 234.535], ["M9", 394.000, 238.535], ["M9", 394.000, 242.535], ["M9", 394.000, 246.535],
    ["M9", 394.000, 250.535], ["M9", 386.000, 234.535], ["M9", 386.000, 238.535], ["M9", 386.000, 242.535],
    ["M9", 386.000, 246.535], ["M9", 386.000, 250.535], ["M9", 394.000, 284.535], ["M9", 394.000, 288.535],
    ["M9", 394.000, 292.535], ["M9", 394.000, 296.535], ["M9", 394.000, 300.535], ["M9", 386.000, 284.535],
    ["M9", 386.000, 288.535], ["M9", 386.000, 292.535], ["M9", 386.000, 296.535], ["M9", 386.000, 300.535],
    ["M9", 442.000, 34.535], ["M9", 442.000, 38.535], ["M9", 442.000, 42.535], ["M9", 442.000, 46.535],
    ["M9", 442.000, 50.535], ["M9", 434.000, 34.535], ["M9", 434.000, 38.535], ["M9", 434.000, 42.535],
    ["M9", 434.000, 46.535], ["M9", 434.000, 50.535], ["M9", 442.000, 84.535], ["M9", 442.000, 88.535],
    ["M9", 442.000, 92.535], ["M9", 442.000, 96.535], ["M9", 442.000, 100.535], ["M9", 434.000, 84.535],
    ["M9", 434.000, 88.535], ["M9", 434.000, 92.535], ["M9", 434.000, 96.535], ["M9", 434.000, 100.535],
    ["M9", 442.000, 134.535], ["M9", 442.000, 138.535], ["M9", 442.000, 142.535], ["M9", 442.000, 146.535],
    ["M9", 442.000, 150.535], ["M9", 434.000, 134.535], ["M9", 434.000, 138.535], ["M9", 434.000, 142.535],
    ["M9", 434.000, 146.535], ["M9", 434.000, 150.535], ["M9", 442.000, 184.535], ["M9", 442.000, 188.535],
    ["M9", 442.000, 192.535], ["M9", 442.000, 196.535], ["M9", 442.000, 200.535], ["M9", 434.000, 184.535],
    ["M9", 434.000, 188.535], ["M9", 434.000, 192.535], ["M9", 434.000, 196.535], ["M9", 434.000, 200.535],
    ["M9", 442.000, 234.535], ["M9", 442.000, 238.535], ["M9", 442.000, 242.535], ["M9", 442.000, 246.535],
    ["M9", 442.000, 250.535], ["M9", 434.000, 234.535], ["M9", 434.000, 238.535], ["M9", 434.000, 242.535],
    ["M9", 434.000, 246.535], ["M9", 434.000, 250.535], ["M9", 442.000, 284.535], ["M9", 442.000, 288.535],
    ["M9", 442.000, 292.535], ["M9", 442.000, 296.535], ["M9", 442.000, 300.535], ["M9", 434.000, 284.535],
    ["M9", 434.000, 288.535], ["M9", 434.000, 292.535], ["M9", 434.000, 296.535], ["M9", 434.000, 300.535],
]
