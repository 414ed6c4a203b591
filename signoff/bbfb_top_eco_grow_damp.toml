include = ["signoff/bbfb_top.limits.toml", "signoff/bbfb_top_eco_common.toml"]
design = "build/eco/designs/bbfb_top_grow_damp.json"
patience = 4

# lane fit of GROW against the exact fit of the floating-point log2, worst bunch (specification, Log magnitude)
[[goal]]
figure = "bench_growth_rate_error_pct"
min = -2.0
max = 2.0
