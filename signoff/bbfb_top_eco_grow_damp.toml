include = ["signoff/bbfb_top.limits.toml", "signoff/bbfb_top_eco_common.toml"]
design = "build/eco/designs/bbfb_top_grow_damp.json"
patience = 4

# lane fit of GROW against the exact fit of the floating-point log2, worst bunch (specification, Log magnitude)
[[goal]]
figure = "bench_growth_rate_error_pct"
min = -2.0
max = 2.0

# The bench check allows twelve runs and the top's bench has twelve: this configuration's design
# (scripts/grow_damp_design.py) runs the top's runs but warmup, and the grow-damp case, and warmup
# runs here, so that coverage and mutants count all thirteen; the script fails unless the run that it
# takes out is this one. An extra bench does not count at a release.
[[extra_bench]]
top = "bbfb_tb"
files = ["build/eco/repo/tb/bbfb_tb.sv"]
inc = []
timescale = "1ns/1ps"
plusargs = ["+test=warmup +cases=build/eco/cases"]
