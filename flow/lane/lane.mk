LANE_BUILD = build/lane
LANE_SYNTH = $(LANE_BUILD)/orfs/results/ihp-sg13g2/bbfb_lane/base
LANE_OPENROAD = TMPDIR=/tmp openroad -exit -no_init -threads 4
LANE_SDC = constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc
LANE_COMMON = flow/common/common.tcl

# openroad stage: database, script, previous database
define lane_stage
$(LANE_BUILD)/$(1).odb: flow/lane/$(2).tcl $(3) $(LANE_COMMON) $(LANE_SDC)
	@echo "lane: $(1)"
	@start=$$$$(date +%s); \
	$(LANE_OPENROAD) flow/lane/$(2).tcl > $(LANE_BUILD)/$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LANE_BUILD)/run_times.txt
endef

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-check-cases

lane-synth: $(LANE_SYNTH)/1_synth.odb

$(LANE_SYNTH)/1_synth.odb: $(wildcard rtl/common/*.sv rtl/lane/*.sv) constraints/bbfb_lane.sdc flow/lane/config.mk
	mkdir -p $(LANE_BUILD)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/lane/config.mk) synth > $(LANE_BUILD)/1_synth.log 2>&1 || { tail -20 $(LANE_BUILD)/1_synth.log; exit 1; }

$(eval $(call lane_stage,2_1_floorplan,floorplan,$(LANE_SYNTH)/1_synth.odb))
$(eval $(call lane_stage,2_2_macro_place,macro_place,$(LANE_BUILD)/2_1_floorplan.odb))
$(eval $(call lane_stage,2_3_pins,pins,$(LANE_BUILD)/2_2_macro_place.odb))
$(eval $(call lane_stage,2_4_pdn,pdn,$(LANE_BUILD)/2_3_pins.odb))
$(eval $(call lane_stage,3_1_global_place,global_place,$(LANE_BUILD)/2_4_pdn.odb))
$(eval $(call lane_stage,3_2_scan_stitch,scan_stitch,$(LANE_BUILD)/3_1_global_place.odb))
$(eval $(call lane_stage,3_3_resize,resize,$(LANE_BUILD)/3_2_scan_stitch.odb))
$(eval $(call lane_stage,3_4_detail_place,detail_place,$(LANE_BUILD)/3_3_resize.odb))

lane-floorplan: $(LANE_BUILD)/2_4_pdn.odb

lane-place: $(LANE_BUILD)/3_4_detail_place.odb

lane-check: $(LANE_BUILD)/3_4_detail_place.odb
	DATABASE=$< TARGETS=flow/lane/targets.tcl $(LANE_OPENROAD) scripts/check_floorplan.tcl

# each case must fail the floorplan check
lane-check-cases: $(LANE_BUILD)/3_4_detail_place.odb
	mkdir -p $(LANE_BUILD)/cases
	PLACED=$< CASE=$(LANE_BUILD)/cases/macro_flipped.odb $(LANE_OPENROAD) tests/cases/lane_macro_flipped.tcl
	! DATABASE=$(LANE_BUILD)/cases/macro_flipped.odb TARGETS=flow/lane/targets.tcl $(LANE_OPENROAD) scripts/check_floorplan.tcl
