include = "signoff/bbfb_lane.limits.toml"
design = "designs/bbfb_lane.json"

[vars]
stage = "6_1_eco"

[files]
synth = "build/lane/orfs/results/ihp-sg13g2/bbfb_lane/base/1_2_yosys.v"
odb = "build/lane/$stage.odb"
gds = "build/lane/$stage.gds"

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

# lane port budgets, closed once for all four placements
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
