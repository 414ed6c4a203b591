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
export TOP_LANE_ABSTRACT

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_LANE_ABSTRACT=$(TOP_LANE_ABSTRACT) \
  TOP_SDC="$(TOP_SDC)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
TOP_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: top-lane-estimate top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-gds top-clean

top-lane-estimate: $(TOP_BUILD)/lane_estimate/bbfb_lane.lef

$(TOP_BUILD)/lane_estimate/bbfb_lane.lef: $(call stamp,flow/top/lane_abstract_estimate.tcl rtl/lane/bbfb_lane.sv)
	tclsh flow/top/lane_abstract_estimate.tcl rtl/lane/bbfb_lane.sv $(TOP_BUILD)/lane_estimate

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_LANE_ABSTRACT)/bbfb_lane.lef $(call stamp,$(wildcard rtl/common/*.sv rtl/top/*.sv) $(TOP_CONFIG) $(TOP_SDC))
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=4 synth
	@grep -A3 "Chip area for top module" $(TOP_ORFS)/reports/ihp-sg13g2/bbfb_top/base/synth_stat.txt || true

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(call stamp,flow/top/libraries.tcl flow/top/floorplan.tcl flow/top/power_grid.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/top/floorplan.tcl

top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(call stamp,flow/top/libraries.tcl flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl

top-clean:
	rm -rf $(TOP_ORFS) $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log $(TOP_BUILD)/reports

top-cts: $(TOP_BUILD)/4_1_cts.odb

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_place.odb $(LANE_LATENCY) $(call stamp,flow/common/common.tcl flow/top/libraries.tcl flow/top/cts.tcl $(TOP_SDC))
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/4_1_cts.log flow/top/cts.tcl
