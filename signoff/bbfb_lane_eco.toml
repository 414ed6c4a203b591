include = ["signoff/bbfb_lane.limits.toml", "signoff/bbfb_lane_eco_removed.toml"]
design = "build/eco/designs/bbfb_lane.json"

[vars]
stage = "7_2_eco"

# the patched RTL synthesised again; the routed lane of release 1.1 with the changed cones
[files]
synth = "build/eco/lane/orfs/results/ihp-sg13g2/bbfb_lane/base/1_2_yosys.v"
odb = "build/eco/lane/$stage.odb"
gds = "build/eco/lane/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/bbfb_lane.sdc", "constraints/bbfb_lane_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbfb_lane.sdc", "constraints/bbfb_lane_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the capture SRAM stands in the bench, around the lane
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# lane port budgets, as in release 1.1
[[timing.port]]
name = "sum_in_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "sum_out_*"
output_pct = [0.0, 75.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 20.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# release 1.1's routed lane: only the changed cones, their new cells and the nets around them move
[frozen]
start = "build/lane/6_1_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the unit testbench of the log magnitude must catch a wrong table entry and a lost carry
[[fault]]
name = "table_entry_up"
patch = "tests/cases/eco_table_entry_up.patch"
command = "make eco-unit ECO_BUILD=build/eco_faults/table_entry_up"
says = "LOG MAGNITUDE BENCH FAIL"

[[fault]]
name = "carry_dropped"
patch = "tests/cases/eco_carry_dropped.patch"
command = "make eco-unit ECO_BUILD=build/eco_faults/carry_dropped"
says = "LOG MAGNITUDE BENCH FAIL"
