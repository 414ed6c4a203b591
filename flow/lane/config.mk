LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bbfb_lane
export DESIGN_NICKNAME = bbfb_lane
export WORK_HOME = $(LANE_ROOT)/build/lane/orfs

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(LANE_ROOT)/constraints/bbfb_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8400
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# lane SRAM views at both corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

export NUM_CORES = 4
