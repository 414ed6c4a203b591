include = "signoff/bbfb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/orfs/results/ihp-sg13g2/bbfb_top/base/1_2_yosys.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bbfb_top.sdc", "constraints/bbfb_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbfb_top.sdc", "constraints/bbfb_top_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "bbfb_lane"
lef = "build/top/lane_abstract/bbfb_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/top/lane_abstract/bbfb_lane_slow.lib", typical = "build/top/lane_abstract/bbfb_lane_typ.lib", fast = "build/top/lane_abstract/bbfb_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
