{
 "top": "bbfb_lane",
 "files": [
  "rtl/common/bbfb_clock_gate.sv",
  "rtl/common/bbfb_sram_1p_512x64.sv",
  "rtl/common/bbfb_sram_2p_256x32.sv",
  "rtl/lane/bbfb_coefficients.sv",
  "rtl/lane/bbfb_demodulator.sv",
  "rtl/lane/bbfb_dithered_round.sv",
  "rtl/lane/bbfb_filter.sv",
  "rtl/lane/bbfb_growth_fit.sv",
  "rtl/lane/bbfb_history.sv",
  "rtl/lane/bbfb_lane.sv",
  "rtl/lane/bbfb_log_magnitude.sv",
  "rtl/lane/bbfb_readout.sv",
  "rtl/lane/bbfb_slot_counter.sv",
  "rtl/lane/bbfb_sum_hop.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.4,
   "target_ns": 8.4
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bbfb_tb",
  "files": [
   "rtl/top/bbfb_adc_input.sv",
   "rtl/top/bbfb_axi_slave.sv",
   "rtl/top/bbfb_capture.sv",
   "rtl/top/bbfb_coefficient_port.sv",
   "rtl/top/bbfb_crossing_bus.sv",
   "rtl/top/bbfb_fit_gain.sv",
   "rtl/top/bbfb_kick_merge.sv",
   "rtl/top/bbfb_nco.sv",
   "rtl/top/bbfb_readout_control.sv",
   "rtl/top/bbfb_registers.sv",
   "rtl/top/bbfb_reset_control.sv",
   "rtl/top/bbfb_sequencer.sv",
   "rtl/top/bbfb_top.sv",
   "rtl/top/bbfb_tracker.sv",
   "rtl/top/bbfb_turn_counter.sv",
   "tb/bbfb_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 20,
  "instance": "dut.g_lane[0].u_lane",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_both",
   "+test=marker",
   "+test=coef",
   "+test=drive",
   "+test=readout",
   "+test=fit",
   "+test=capture",
   "+test=registers",
   "+test=warmup"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/bbfb_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/lane/config.mk",
  "sdc": [
   "constraints/bbfb_lane.sdc",
   "constraints/bbfb_lane_scan.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
