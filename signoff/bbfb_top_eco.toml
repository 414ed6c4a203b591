include = ["signoff/bbfb_top.limits.toml", "signoff/bbfb_top_eco_common.toml"]
design = "build/eco/designs/bbfb_top.json"
patience = 4
