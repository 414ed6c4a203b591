VIEWS_BUILD = build/views
VIEWS_OPENROAD = TMPDIR=/tmp openroad -exit -no_init -threads 4
VIEWS_SCRIPTS = flow/views/timing.tcl flow/views/constraints.tcl flow/common/common.tcl
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_PARASITIC_NAMES = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

# final databases and sign-off's extraction of each level
VIEWS_LANE_DB = build/lane/6_1_eco.odb
VIEWS_LANE_GDS = build/lane/6_1_eco.gds
VIEWS_LANE_PARASITICS = build/signoff/bbfb_lane/parasitics
VIEWS_TOP_DB = build/top/6_1_eco.odb
VIEWS_TOP_GDS = build/top/6_1_eco.gds
VIEWS_TOP_PARASITICS = build/signoff/bbfb_top/parasitics

.PHONY: views views-lane views-top

views: views-lane views-top

# views of one level: folder, design, database, GDS, parasitics folder, SDC, SRAMs, blocks, block views
define level_views
$(VIEWS_BUILD)/$(1)/$(2).lef: $(3) $(4) $(foreach pair,$(VIEWS_PARASITIC_NAMES),$(5)/$(lastword $(subst =, ,$(pair))).spef) \
  $(call stamp,$(VIEWS_SCRIPTS) $(6)) $(if $(8),$(VIEWS_BUILD)/$(9)/$(8).lef)
	mkdir -p $(VIEWS_BUILD)/$(1)
	cp $(4) $(VIEWS_BUILD)/$(1)/$(2).gds
	@start=$$$$(date +%s); \
	for pair in $(VIEWS_PARASITIC_NAMES); do \
	  corner=$$$${pair%%=*}; spef=$(5)/$$$${pair#*=}.spef; \
	  cp $$$$spef $(VIEWS_BUILD)/$(1)/$(2)_$$$$corner.spef; \
	  VIEWS_DESIGN=$(2) VIEWS_CORNER=$$$$corner VIEWS_DB=$(3) VIEWS_SPEF=$$$$spef VIEWS_SDC="$(6)" \
	    VIEWS_SRAMS="$(7)" VIEWS_BLOCKS="$(8)" VIEWS_BLOCK_VIEWS=$(VIEWS_BUILD)/$(9) VIEWS_OUT=$(VIEWS_BUILD)/$(1) \
	    $(VIEWS_OPENROAD) flow/views/timing.tcl > $(VIEWS_BUILD)/$(1)/$$$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_BUILD)/$(1)/$$$$corner.log; exit 1; }; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  SIGNOFF_MODE=$$$$mode VIEWS_DESIGN=$(2) VIEWS_DB=$(3) VIEWS_SPEF=$(5)/slow_1p08V_125C.spef VIEWS_SDC="$(6)" \
	    VIEWS_SRAMS="$(7)" VIEWS_BLOCKS="$(8)" VIEWS_BLOCK_VIEWS=$(VIEWS_BUILD)/$(9) VIEWS_OUT=$(VIEWS_BUILD)/$(1) \
	    $(VIEWS_OPENROAD) flow/views/constraints.tcl > $(VIEWS_BUILD)/$(1)/$$$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_BUILD)/$(1)/$$$$mode.log; exit 1; }; \
	done; \
	echo "$(1) views $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call level_views,lane,bbfb_lane,$(VIEWS_LANE_DB),$(VIEWS_LANE_GDS),$(VIEWS_LANE_PARASITICS),$(LANE_SDC),RM_IHPSG13_2P_256x32_c2_bm_bist))
$(eval $(call level_views,top,bbfb_top,$(VIEWS_TOP_DB),$(VIEWS_TOP_GDS),$(VIEWS_TOP_PARASITICS),$(TOP_SDC),RM_IHPSG13_1P_512x64_c2_bm_bist,bbfb_lane,lane))

views-lane: $(VIEWS_BUILD)/lane/bbfb_lane.lef

views-top: $(VIEWS_BUILD)/top/bbfb_top.lef
