LANE_BUILD = build/lane
LANE_SYNTH = $(LANE_BUILD)/orfs/results/ihp-sg13g2/bbfb_lane/base
LANE_OPENROAD = TMPDIR=/tmp openroad -exit -no_init -threads 4
LANE_OPENROAD_ROUTE = TMPDIR=/tmp openroad -exit -no_init -threads 8
LANE_SDC = constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc
LANE_COMMON = flow/common/common.tcl

# openroad stage: database, script, previous database, optional command
define lane_stage
$(LANE_BUILD)/$(1).odb: $(call stamp,flow/lane/$(2).tcl $(LANE_COMMON) $(LANE_SDC)) $(3)
	@echo "lane: $(1)"
	@start=$$$$(date +%s); \
	$(or $(4),$(LANE_OPENROAD)) flow/lane/$(2).tcl > $(LANE_BUILD)/$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LANE_BUILD)/run_times.txt
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-global-route lane-route lane-final lane-check lane-check-cases

lane-synth: $(LANE_SYNTH)/1_synth.odb

$(LANE_SYNTH)/1_synth.odb: $(call stamp,$(wildcard rtl/common/*.sv rtl/lane/*.sv) constraints/bbfb_lane.sdc flow/lane/config.mk)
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
$(eval $(call lane_stage,4_1_cts,cts,$(LANE_BUILD)/3_4_detail_place.odb,$(LANE_OPENROAD_ROUTE)))
$(eval $(call lane_stage,5_1_global_route,global_route,$(LANE_BUILD)/4_1_cts.odb,$(LANE_OPENROAD_ROUTE)))
$(eval $(call lane_stage,5_2_detail_route,detail_route,$(LANE_BUILD)/5_1_global_route.odb,$(LANE_OPENROAD_ROUTE)))
$(eval $(call lane_stage,6_final,final,$(LANE_BUILD)/5_2_detail_route.odb,$(LANE_OPENROAD_ROUTE)))

# timing and capacitance repair on the routed block, timed on sign-off's extraction
LANE_ECO_PARASITICS = build/signoff/lane_final/parasitics/slow_1p08V_125C.spef \
  build/signoff/lane_final/parasitics/fast_1p32V_m40C.spef

$(LANE_ECO_PARASITICS) &: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds
	signoff run signoff/bbfb_lane.toml -D stage=6_final -j 8 --only parasitics --out build/signoff/lane_final
$(eval $(call lane_stage,6_1_eco,eco,$(LANE_BUILD)/6_final.odb $(LANE_ECO_PARASITICS),$(LANE_OPENROAD_ROUTE)))

lane-floorplan: $(LANE_BUILD)/2_4_pdn.odb

lane-place: $(LANE_BUILD)/3_4_detail_place.odb

lane-cts: $(LANE_BUILD)/4_1_cts.odb

lane-global-route: $(LANE_BUILD)/5_1_global_route.odb

lane-route: $(LANE_BUILD)/5_2_detail_route.odb

lane-final: $(LANE_BUILD)/6_final.odb

lane-check: $(LANE_BUILD)/3_4_detail_place.odb
	DATABASE=$< TARGETS=flow/lane/targets.tcl $(LANE_OPENROAD) scripts/check_floorplan.tcl

# each case must fail the floorplan check
lane-check-cases: $(LANE_BUILD)/3_4_detail_place.odb
	mkdir -p $(LANE_BUILD)/cases
	PLACED=$< CASE=$(LANE_BUILD)/cases/macro_flipped.odb $(LANE_OPENROAD) tests/cases/lane_macro_flipped.tcl
	! DATABASE=$(LANE_BUILD)/cases/macro_flipped.odb TARGETS=flow/lane/targets.tcl $(LANE_OPENROAD) scripts/check_floorplan.tcl

# GDS from the final DEF, with the kit's cell and SRAM layouts
LANE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_LEFS = $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LANE_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
LANE_GDS_CELLS = $(LANE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(LANE_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
LANE_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: lane-gds lane-eco lane-views lane-latency

lane-gds: $(LANE_BUILD)/6_final.gds

lane-eco: $(LANE_BUILD)/6_1_eco.gds

# GDS from a stage's DEF: stage, log and run-time label. The technology
# file's LEF paths count from the DEF's folder, so it is generated beside
# the DEF.
define lane_gds
$(LANE_BUILD)/$(1).gds: $(LANE_BUILD)/$(1).odb $(call stamp,flow/lane/check_gds.py)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt \
	  --output $(LANE_BUILD)/bbfb_lane.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD) \
	  --map-files $(LANE_PLATFORM)/sg13g2.map > $(LANE_BUILD)/$(2).log 2>&1
	@start=$$$$(date +%s); \
	GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=bbfb_lane -rd in_def=$(LANE_BUILD)/$(1).def \
	  -rd in_files="$(LANE_GDS_CELLS)" -rd seal_file= -rd out_file=$(LANE_BUILD)/$(1)_partial.gds \
	  -rd tech_file=$(LANE_BUILD)/bbfb_lane.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LANE_BUILD)/$(2).log 2>&1 || { tail -20 $(LANE_BUILD)/$(2).log; exit 1; }; \
	$(PYTHON_EXE) flow/lane/check_gds.py $(LANE_BUILD)/$(1)_partial.gds bbfb_lane >> $(LANE_BUILD)/$(2).log 2>&1 || { tail -5 $(LANE_BUILD)/$(2).log; exit 1; }; \
	mv $(LANE_BUILD)/$(1)_partial.gds $$@; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(LANE_BUILD)/run_times.txt
endef

$(eval $(call lane_gds,6_final,6_gds))
$(eval $(call lane_gds,6_1_eco,6_1_eco_gds))

# timing views for the top, one corner per session
lane-views: $(LANE_BUILD)/views/bbfb_lane.lef

$(LANE_BUILD)/views/bbfb_lane.lef: $(LANE_BUILD)/6_1_eco.odb $(call stamp,flow/lane/views.tcl $(LANE_COMMON) $(LANE_SDC))
	mkdir -p $(LANE_BUILD)/views
	for corner in slow typ fast; do \
	  LANE_CORNER=$$corner $(LANE_OPENROAD) flow/lane/views.tcl > $(LANE_BUILD)/views/$$corner.log 2>&1 \
	    || { tail -20 $(LANE_BUILD)/views/$$corner.log; exit 1; }; \
	done

# mean clock latency inside the lane at each corner, which the top's tree is balanced to
LANE_LATENCY = $(foreach corner,slow fast,$(LANE_BUILD)/views/bbfb_lane_$(corner).latency)

lane-latency: $(LANE_LATENCY)

$(LANE_BUILD)/views/bbfb_lane_%.latency: $(LANE_BUILD)/views/bbfb_lane.lef $(call stamp,flow/lane/latency.tcl $(LANE_COMMON) $(LANE_SDC))
	LANE_CORNER=$* $(LANE_OPENROAD) flow/lane/latency.tcl > $(LANE_BUILD)/views/latency_$*.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/views/latency_$*.log; exit 1; }
	cat $@
