include = "signoff/bary_top.limits.toml"
design = "designs/bary_top_reset.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bary_tile"
lef = "build/bary_tile/views/bary_tile.lef"
gds = "build/bary_tile/6_final.gds"
lib = { slow = "build/bary_tile/views/bary_tile_ss.lib", typical = "build/bary_tile/views/bary_tile_tt.lib", fast = "build/bary_tile/views/bary_tile_ff.lib" }

