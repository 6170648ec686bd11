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
