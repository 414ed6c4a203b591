[vars]
stage = "7_1_eco"

# release 1.1's routed top with the fit_valid patch and the patched lane inside; the
# synthesis holds the lane as a macro
[files]
synth = "build/eco/top/1_2_yosys.v"
odb = "build/eco/top/$stage.odb"
gds = "build/eco/top/$stage.gds"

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
lef = "build/eco/lane/views/bbfb_lane.lef"
gds = "build/eco/lane/7_2_eco.gds"
lib = { slow = "build/eco/lane/views/bbfb_lane_slow.lib", typical = "build/eco/lane/views/bbfb_lane_typ.lib", fast = "build/eco/lane/views/bbfb_lane_fast.lib" }
report = "build/signoff/bbfb_lane_eco/report.json"

# axi_clk in shift follows clk through the open gate
[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# core control inputs, half the period
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "axi_aclken"
input_ns = [0.0, 4.2]

# scan ports: a quarter of the period in each mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports keep their budgets while shifting
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "kick_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "xbus_in*"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "xbus_out*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]

# the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only (specification, AXI4-Lite slave)"

# registers are 32-bit words, and AXI address bits 1:0 are ignored
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "word addresses: AXI address bits 1:0 are ignored (specification, register map)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# release 1.1's routed top: its placement, clock tree with the H-tree, pins and outline
[frozen]
start = "build/top/6_1_eco.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
