TOP_BUILD = build/top
TOP_CONFIG = flow/top/config.mk
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_NETLIST = $(TOP_ORFS)/results/ihp-sg13g2/bbfb_top/base/1_2_yosys.v
TOP_SDC = constraints/bbfb_top.sdc constraints/bbfb_top_scan.sdc

# the lane's abstract once its clock tree is built, else the estimate: before the tree, the
# lane's unbuffered clock net gives the model 5 to 6.5 ns of clock tree path, and a top with
# ideal clocks then sees clock to output near -5 ns
TOP_LANE_DB = build/lane/4_1_cts.odb
ifneq ($(wildcard $(TOP_LANE_DB)),)
  TOP_LANE_ABSTRACT ?= $(TOP_BUILD)/lane_abstract
else
  TOP_LANE_ABSTRACT ?= $(TOP_BUILD)/lane_estimate
endif
export TOP_LANE_ABSTRACT

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_LANE_ABSTRACT=$(TOP_LANE_ABSTRACT) \
  TOP_SDC="$(TOP_SDC)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
TOP_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: top-lane-estimate top-lane-abstract top-synth top-floorplan top-place top-clean

top-lane-estimate: $(TOP_BUILD)/lane_estimate/bbfb_lane.lef

$(TOP_BUILD)/lane_estimate/bbfb_lane.lef: flow/top/lane_abstract_estimate.tcl rtl/lane/bbfb_lane.sv
	tclsh flow/top/lane_abstract_estimate.tcl rtl/lane/bbfb_lane.sv $(TOP_BUILD)/lane_estimate

top-lane-abstract: $(TOP_BUILD)/lane_abstract/bbfb_lane.lef

$(TOP_BUILD)/lane_abstract/bbfb_lane.lef: $(TOP_LANE_DB) flow/top/lane_abstract.tcl constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc
	for corner in fast typ slow; do \
	  $(TOP_ENV) TOP_LANE_DB=$(TOP_LANE_DB) CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/lane_abstract_$$corner.log flow/top/lane_abstract.tcl || exit 1; \
	done

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_LANE_ABSTRACT)/bbfb_lane.lef $(wildcard rtl/common/*.sv rtl/top/*.sv) $(TOP_CONFIG) $(TOP_SDC)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) NUM_CORES=4 synth
	@grep -A3 "Chip area for top module" $(TOP_ORFS)/reports/ihp-sg13g2/bbfb_top/base/synth_stat.txt || true

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) flow/top/libraries.tcl flow/top/floorplan.tcl flow/top/power_grid.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/top/floorplan.tcl

top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/libraries.tcl flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl

top-clean:
	rm -rf $(TOP_ORFS) $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.log $(TOP_BUILD)/reports
