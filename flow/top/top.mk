TOP_BUILD = build/top
TOP_CONFIG = flow/top/config.mk
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_NETLIST = $(TOP_ORFS)/results/ihp-sg13g2/bbfb_top/base/1_2_yosys.v
TOP_SDC = constraints/bbfb_top.sdc constraints/bbfb_top_scan.sdc

# the lane's timing views and LEF from its routed database, else the estimate from its RTL, which
# is all that synthesis and an early placement need
TOP_LANE_VIEWS = $(LANE_BUILD)/views
ifneq ($(wildcard $(TOP_LANE_VIEWS)/bbfb_lane.lef),)
  TOP_LANE_ABSTRACT ?= $(TOP_LANE_VIEWS)
else
  TOP_LANE_ABSTRACT ?= $(TOP_BUILD)/lane_estimate
endif
# not exported: a make that starts before the lane's views exist would hand the estimate to every
# make below it; synthesis and the stages get it by name

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_LANE_ABSTRACT=$(TOP_LANE_ABSTRACT) \
  TOP_SDC="$(TOP_SDC)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
TOP_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: top-lane-estimate top-synth top-floorplan top-place top-cts top-repair top-global-route top-route top-final top-gds top-eco top-clean

top-lane-estimate: $(TOP_BUILD)/lane_estimate/bbfb_lane.lef

$(TOP_BUILD)/lane_estimate/bbfb_lane.lef: $(call stamp,flow/top/lane_abstract_estimate.tcl rtl/lane/bbfb_lane.sv)
	tclsh flow/top/lane_abstract_estimate.tcl rtl/lane/bbfb_lane.sv $(TOP_BUILD)/lane_estimate

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_LANE_ABSTRACT)/bbfb_lane.lef $(call stamp,$(wildcard rtl/common/*.sv rtl/top/*.sv) $(TOP_CONFIG) $(TOP_SDC))
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) TOP_LANE_ABSTRACT=$(TOP_LANE_ABSTRACT) NUM_CORES=4 synth
	@grep -A3 "Chip area for top module" $(TOP_ORFS)/reports/ihp-sg13g2/bbfb_top/base/synth_stat.txt || true

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(call stamp,flow/top/libraries.tcl flow/top/floorplan.tcl flow/top/power_grid.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/top/floorplan.tcl

top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(call stamp,flow/top/libraries.tcl flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/scan_chains.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl

top-clean:
	rm -rf $(TOP_ORFS) $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log $(TOP_BUILD)/reports

top-cts: $(TOP_BUILD)/4_1_cts.odb

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_place.odb $(LANE_LATENCY) $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/cts.tcl flow/top/htree.tcl flow/top/scan_chains.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/4_1_cts.log flow/top/cts.tcl

$(TOP_BUILD)/4_2_setup.odb: $(TOP_BUILD)/4_1_cts.odb $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/repair.tcl flow/top/htree.tcl $(TOP_SDC))
	$(TOP_ENV) TOP_CORNERS=slow TOP_REPAIR=setup $(TOP_OPENROAD) -log $(TOP_BUILD)/4_2_setup.log flow/top/repair.tcl

$(TOP_BUILD)/4_3_hold.odb: $(TOP_BUILD)/4_2_setup.odb $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/repair.tcl flow/top/htree.tcl $(TOP_SDC))
	$(TOP_ENV) TOP_CORNERS=fast TOP_REPAIR=hold $(TOP_OPENROAD) -log $(TOP_BUILD)/4_3_hold.log flow/top/repair.tcl

top-repair: $(TOP_BUILD)/4_3_hold.odb

TOP_OPENROAD_ROUTE = openroad -exit -no_init -threads 8

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_3_hold.odb $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/global_route.tcl flow/top/htree.tcl $(TOP_SDC))
	$(TOP_ENV) TOP_CORNERS=slow $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/5_1_global_route.log flow/top/global_route.tcl

$(TOP_BUILD)/5_2_detail_route.odb: $(TOP_BUILD)/5_1_global_route.odb $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/detail_route.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/5_2_detail_route.log flow/top/detail_route.tcl

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_2_detail_route.odb $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/names.tcl flow/top/final.tcl flow/top/htree.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/6_final.log flow/top/final.tcl

top-global-route: $(TOP_BUILD)/5_1_global_route.odb

top-route: $(TOP_BUILD)/5_2_detail_route.odb

top-final: $(TOP_BUILD)/6_final.odb

# GDS from the final DEF with the kit's cells, the capture SRAM and the lane's own GDS
TOP_LEFS = $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LANE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(TOP_LANE_VIEWS)/bbfb_lane.lef
TOP_GDS_CELLS = $(LANE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(LANE_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(LANE_BUILD)/6_1_eco.gds

# GDS of a stage: stage and log
define top_gds
$(TOP_BUILD)/$(1).gds: $(TOP_BUILD)/$(1).odb $(LANE_BUILD)/6_1_eco.gds $(call stamp,flow/top/check_gds.py)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_BUILD)/bbfb_top.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) \
	  --map-files $(LANE_PLATFORM)/sg13g2.map > $(TOP_BUILD)/$(2).log 2>&1
	GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=bbfb_top -rd in_def=$(TOP_BUILD)/$(1).def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$(TOP_BUILD)/$(1)_partial.gds \
	  -rd tech_file=$(TOP_BUILD)/bbfb_top.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/$(2).log 2>&1 || { tail -20 $(TOP_BUILD)/$(2).log; exit 1; }
	$(PYTHON_EXE) flow/top/check_gds.py $(TOP_BUILD)/$(1)_partial.gds bbfb_top 2 >> $(TOP_BUILD)/$(2).log 2>&1 || { tail -5 $(TOP_BUILD)/$(2).log; exit 1; }
	mv $(TOP_BUILD)/$(1)_partial.gds $$@
endef

$(eval $(call top_gds,6_final,6_gds))
$(eval $(call top_gds,6_1_eco,6_1_eco_gds))

top-gds: $(TOP_BUILD)/6_final.gds

# timing and electrical repair on the routed top, on sign-off's extraction at the slow corner
TOP_ECO_PARASITICS = build/signoff/top_final/parasitics/slow_1p08V_125C.spef

$(TOP_ECO_PARASITICS): $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run signoff/bbfb_top.toml -D stage=6_final -j 8 --only parasitics --out build/signoff/top_final

$(TOP_BUILD)/6_1_eco.odb: $(TOP_BUILD)/6_final.odb $(TOP_ECO_PARASITICS) $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/names.tcl flow/top/eco.tcl flow/top/htree.tcl $(TOP_SDC))
	$(TOP_ENV) TOP_CORNERS=slow $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/6_1_eco.log flow/top/eco.tcl

top-eco: $(TOP_BUILD)/6_1_eco.gds
