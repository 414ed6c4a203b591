CHECKS_BUILD = build/checks
CHECKS_OPENROAD = openroad -exit -no_init -threads 4
CHECKS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_SHIFT_LANE = $(PYTHON) scripts/scan_shift/scan_shift.py --top bbfb_lane --chains 2 --flush 0 1 \
  --macro-lib $(CHECKS_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
TOP_SCAN_DB ?= build/top/3_place.odb
LANE_SCAN_DB ?= build/lane/3_4_detail_place.odb
LANE_SCAN_NETLIST ?= build/lane/6_1_eco.v
SCAN_SHIFT_TOP = $(PYTHON) scripts/scan_shift/scan_shift.py --top bbfb_top --chains 10 --block $(LANE_SCAN_NETLIST) \
  --macro-lib $(CHECKS_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHECKS_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
FOUR_STATE = $(PYTHON) scripts/four_state/four_state.py

.PHONY: check-scan-lane check-scan-top check-four-state

# damaged copies of the lane first, each must fail for its own reason; the placed lane in CI, the
# routed one in check-scan-final
check-scan-lane: $(LANE_SCAN_DB)
	mkdir -p $(CHECKS_BUILD)/cases
	PLACED=$< CASE=$(CHECKS_BUILD)/cases/scan_links_swapped.odb $(CHECKS_OPENROAD) tests/cases/scan_links_swapped.tcl > $(CHECKS_BUILD)/cases/scan_links_swapped.log
	! $(SCAN_SHIFT_LANE) --database $(CHECKS_BUILD)/cases/scan_links_swapped.odb --work $(CHECKS_BUILD)/cases/scan_links_swapped > $(CHECKS_BUILD)/cases/scan_links_swapped.result
	grep "SCAN SHIFT FAIL: scan flops on no flushed chain: 1," $(CHECKS_BUILD)/cases/scan_links_swapped.result
	PLACED=$< CASE=$(CHECKS_BUILD)/cases/scan_enable_cut.odb $(CHECKS_OPENROAD) tests/cases/scan_enable_cut.tcl > $(CHECKS_BUILD)/cases/scan_enable_cut.log
	! $(SCAN_SHIFT_LANE) --database $(CHECKS_BUILD)/cases/scan_enable_cut.odb --work $(CHECKS_BUILD)/cases/scan_enable_cut > $(CHECKS_BUILD)/cases/scan_enable_cut.result
	grep "SCAN SHIFT FAIL: shifted bits lost" $(CHECKS_BUILD)/cases/scan_enable_cut.result
	$(SCAN_SHIFT_LANE) --database $< --work $(CHECKS_BUILD)/scan_lane

# the top with the lanes' own netlists inside, damaged copies of the top first; the inputs are
# read as they stand, never rebuilt from here, because the top and lane flows write them
check-scan-top:
	ls $(TOP_SCAN_DB) $(LANE_SCAN_NETLIST)
	mkdir -p $(CHECKS_BUILD)/cases
	DATABASE=$(TOP_SCAN_DB) CASE=$(CHECKS_BUILD)/cases/scan_top_lane_outputs_swapped.odb $(CHECKS_OPENROAD) tests/cases/scan_top_lane_outputs_swapped.tcl > $(CHECKS_BUILD)/cases/scan_top_lane_outputs_swapped.log
	! $(SCAN_SHIFT_TOP) --database $(CHECKS_BUILD)/cases/scan_top_lane_outputs_swapped.odb --work $(CHECKS_BUILD)/cases/scan_top_lane_outputs_swapped > $(CHECKS_BUILD)/cases/scan_top_lane_outputs_swapped.result
	grep "SCAN SHIFT FAIL: chain 4 starts at scan_in\[5\]" $(CHECKS_BUILD)/cases/scan_top_lane_outputs_swapped.result
	DATABASE=$(TOP_SCAN_DB) CASE=$(CHECKS_BUILD)/cases/scan_top_lane_enable_low.odb $(CHECKS_OPENROAD) tests/cases/scan_top_lane_enable_low.tcl > $(CHECKS_BUILD)/cases/scan_top_lane_enable_low.log
	! $(SCAN_SHIFT_TOP) --database $(CHECKS_BUILD)/cases/scan_top_lane_enable_low.odb --work $(CHECKS_BUILD)/cases/scan_top_lane_enable_low > $(CHECKS_BUILD)/cases/scan_top_lane_enable_low.result
	grep "SCAN SHIFT FAIL: shifted bits lost on chains 4 5," $(CHECKS_BUILD)/cases/scan_top_lane_enable_low.result
	$(SCAN_SHIFT_TOP) --database $(TOP_SCAN_DB) --work $(CHECKS_BUILD)/scan_top

# a patched copy of the RTL first, which must fail
check-four-state:
	rm -rf $(CHECKS_BUILD)/four_state_case
	mkdir -p $(CHECKS_BUILD)/four_state_case
	cp -r rtl $(CHECKS_BUILD)/four_state_case/
	patch -s -p1 -d $(CHECKS_BUILD)/four_state_case < tests/cases/four_state_read_pending_reset.patch
	! $(FOUR_STATE) --rtl $(CHECKS_BUILD)/four_state_case/rtl --work $(CHECKS_BUILD)/four_state_case > $(CHECKS_BUILD)/four_state_case/result
	grep "FOUR STATE FAIL: unknown control outputs" $(CHECKS_BUILD)/four_state_case/result
	$(FOUR_STATE) --work $(CHECKS_BUILD)/four_state
