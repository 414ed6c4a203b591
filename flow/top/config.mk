export DESIGN_NAME = bbfb_top
export PLATFORM = ihp-sg13g2

export TOP_RTL ?= $(wildcard rtl/common/*.sv rtl/top/*.sv)
export VERILOG_FILES = $(abspath $(TOP_RTL))
export SDC_FILE = $(abspath constraints/bbfb_top.sdc)

# the lane is a hardened block, read from its abstract
export TOP_LANE_ABSTRACT ?= build/top/lane_estimate
export SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SYNTH_BLACKBOXES = bbfb_lane
export ADDITIONAL_LEFS = $(abspath $(TOP_LANE_ABSTRACT)/bbfb_lane.lef) \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_TYP_LIBS = $(abspath $(TOP_LANE_ABSTRACT)/bbfb_lane_typ.lib) \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(abspath $(TOP_LANE_ABSTRACT)/bbfb_lane_slow.lib) \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(abspath $(TOP_LANE_ABSTRACT)/bbfb_lane_fast.lib) \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8400
