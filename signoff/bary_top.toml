include = "signoff/bary_top.limits.toml"
design = "designs/bary_top.json"
