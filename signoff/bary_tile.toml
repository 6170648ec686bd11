include = "signoff/bary_tile.limits.toml"
design = "designs/bary_tile.json"
