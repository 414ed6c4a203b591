ECO_BUILD = build/eco
ECO_REPO = $(ECO_BUILD)/repo
ECO_SOURCES = design.json designs rtl model tb tests constraints flow scripts doc
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-copy eco-cases

# the frozen sources with every patch of eco/ applied in name order; the copy is made again only
# when the content of the sources or of a patch changes
eco-copy:
	@sum=$$(cat $(ECO_PATCHES) $$(find $(ECO_SOURCES) -type f | sort) | sha256sum); \
	if test -f $(ECO_REPO)/.sources && test "$$(cat $(ECO_REPO)/.sources)" = "$$sum"; then exit 0; fi; \
	echo "eco: patched copy in $(ECO_REPO)"; \
	rm -rf $(ECO_REPO); mkdir -p $(ECO_REPO); \
	cp -r $(ECO_SOURCES) $(ECO_REPO)/; \
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_REPO) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done; \
	echo "$$sum" > $(ECO_REPO)/.sources

# bench vectors from the patched model
eco-cases: eco-copy
	$(PYTHON) $(ECO_REPO)/model/cases.py --out $(ECO_BUILD)/cases

# design descriptions of the patched copy: the same units and bench runs, with every path in the
# copy and the bench reading the patched model's vectors
ECO_DESIGNS = $(ECO_BUILD)/designs/bbfb_lane.json $(ECO_BUILD)/designs/bbfb_top.json

.PHONY: eco-designs

eco-designs: eco-copy
	mkdir -p $(ECO_BUILD)/designs
	$(PYTHON) scripts/eco_design.py --copy $(ECO_REPO) --cases $(ECO_BUILD)/cases \
	  $(ECO_REPO)/designs/bbfb_lane.json $(ECO_BUILD)/designs/bbfb_lane.json
	$(PYTHON) scripts/eco_design.py --copy $(ECO_REPO) --cases $(ECO_BUILD)/cases \
	  $(ECO_REPO)/design.json $(ECO_BUILD)/designs/bbfb_top.json

# lane: release 1.1's synthesis netlist and routed database are the start
ECO_RELEASE_LANE = build/lane
ECO_RELEASE_SYNTH = $(ECO_RELEASE_LANE)/orfs/results/ihp-sg13g2/bbfb_lane/base/1_2_yosys.v
ECO_LANE = $(ECO_BUILD)/lane
ECO_LANE_SYNTH = $(ECO_LANE)/1_2_yosys.v
ECO_LANE_MODULE = bbfb_log_magnitude$$bbfb_lane.u_log_magnitude
ECO_OPENROAD = TMPDIR=/tmp openroad -exit -no_init -threads 8

# a step runs again only when the content of its inputs changes: target, inputs, then the commands
define eco_step
@mkdir -p $(dir $(1)); sum=$$(cat $(2) | sha256sum); \
if test -f $(1) && test "$$(cat $(1).sum 2>/dev/null)" = "$$sum"; then echo "eco: $(1) is up to date"; exit 0; fi; \
echo "eco: $(1)"; rm -f $(1).sum; \
$(3) && echo "$$sum" > $(1).sum
endef

.PHONY: eco-lane-synth eco-lane-patch eco-lane-repair eco-lane-gds eco-lane-views eco-lane

# the patched RTL synthesised from the copy's root, so that source names match release 1.1's; the
# patched design orders its modules' gates otherwise and synthesis then restructures the filter and
# the sum hop, so the netlist keeps release 1.1's synthesis of every module whose RTL is unchanged
eco-lane-synth: eco-copy
	$(call eco_step,$(ECO_LANE_SYNTH),$(ECO_RELEASE_SYNTH) $(ECO_REPO)/rtl/*/*.sv $(ECO_REPO)/flow/lane/config.mk \
	  $(ECO_REPO)/constraints/bbfb_lane.sdc scripts/eco_splice.py,\
	  rm -rf $(ECO_LANE)/orfs; \
	  (cd $(ECO_REPO) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO_REPO))/flow/lane/config.mk \
	    WORK_HOME=$(abspath $(ECO_LANE))/orfs synth) > $(ECO_LANE)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/1_synth.log; exit 1; }; \
	  $(PYTHON) scripts/eco_splice.py --release $(ECO_RELEASE_SYNTH) \
	    --patched $(ECO_LANE)/orfs/results/ihp-sg13g2/bbfb_lane/base/1_2_yosys.v \
	    --module '$(ECO_LANE_MODULE)' --out $(ECO_LANE_SYNTH))

# the changed registers' fan-in cones copied into the routed lane, placed and routed; openroad reads
# its script as it runs, so it runs a copy
eco-lane-patch: eco-lane-synth
	$(call eco_step,$(ECO_LANE)/7_1_patch.odb,$(ECO_LANE_SYNTH) $(ECO_RELEASE_SYNTH) $(ECO_RELEASE_LANE)/6_1_eco.odb \
	  scripts/eco_cones.py flow/eco/lane_patch.tcl flow/common/common.tcl $(LANE_SDC),\
	  $(PYTHON) scripts/eco_cones.py --old $(ECO_RELEASE_SYNTH) --new $(ECO_LANE_SYNTH) --module '$(ECO_LANE_MODULE)' \
	    --instance u_log_magnitude --parent bbfb_lane --changed 'reg:log_magnitude*' 'out:log_byte*' \
	    --out $(ECO_LANE)/cones.tcl > $(ECO_LANE)/cones.log && \
	  cp flow/eco/lane_patch.tcl $(ECO_LANE)/lane_patch.tcl && \
	  ECO_START=$(ECO_RELEASE_LANE)/6_1_eco.odb ECO_OUT=$(ECO_LANE) ECO_CONES=$(ECO_LANE)/cones.tcl \
	    $(ECO_OPENROAD) $(ECO_LANE)/lane_patch.tcl > $(ECO_LANE)/7_1_patch.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/7_1_patch.log; exit 1; })

# timing and hold repair on sign-off's extraction of the patched lane, a round only where needed;
# sign-off reads the ECO design description even for its extraction alone
ECO_LANE_PARASITICS = build/signoff/lane_eco_patch/parasitics

eco-lane-repair: eco-lane-patch eco-designs
	$(call eco_step,$(ECO_LANE)/7_2_eco.odb,$(ECO_LANE)/7_1_patch.odb flow/eco/lane_repair.tcl flow/common/common.tcl $(LANE_SDC),\
	  signoff run signoff/bbfb_lane_eco.toml -D stage=7_1_patch -j 8 --only parasitics --out build/signoff/lane_eco_patch \
	    > $(ECO_LANE)/7_1_parasitics.log 2>&1 || { tail -20 $(ECO_LANE)/7_1_parasitics.log; exit 1; }; \
	  cp flow/eco/lane_repair.tcl $(ECO_LANE)/lane_repair.tcl && \
	  ECO_OUT=$(ECO_LANE) ECO_PARASITICS=$(ECO_LANE_PARASITICS) $(ECO_OPENROAD) $(ECO_LANE)/lane_repair.tcl \
	    > $(ECO_LANE)/7_2_eco.log 2>&1 || { tail -20 $(ECO_LANE)/7_2_eco.log; exit 1; })

# GDS from the final DEF, with the kit's cell and SRAM layouts, as for release 1.1's lane
eco-lane-gds: eco-lane-repair
	$(call eco_step,$(ECO_LANE)/7_2_eco.gds,$(ECO_LANE)/7_2_eco.def flow/lane/check_gds.py,\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt \
	    --output $(ECO_LANE)/bbfb_lane.lyt --lef-files $(LANE_LEFS) --reference-dir $(ECO_LANE) \
	    --map-files $(LANE_PLATFORM)/sg13g2.map > $(ECO_LANE)/7_2_eco_gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=bbfb_lane -rd in_def=$(ECO_LANE)/7_2_eco.def \
	    -rd in_files="$(LANE_GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_LANE)/7_2_eco_partial.gds \
	    -rd tech_file=$(ECO_LANE)/bbfb_lane.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_LANE)/7_2_eco_gds.log 2>&1 && \
	  $(PYTHON_EXE) flow/lane/check_gds.py $(ECO_LANE)/7_2_eco_partial.gds bbfb_lane >> $(ECO_LANE)/7_2_eco_gds.log 2>&1 && \
	  mv $(ECO_LANE)/7_2_eco_partial.gds $(ECO_LANE)/7_2_eco.gds)

# the top's views of the patched lane, one corner a session
eco-lane-views: eco-lane-gds
	$(call eco_step,$(ECO_LANE)/views/bbfb_lane.lef,$(ECO_LANE)/7_2_eco.odb flow/eco/lane_views.tcl flow/common/common.tcl $(LANE_SDC),\
	  mkdir -p $(ECO_LANE)/views && \
	  for corner in slow typ fast; do \
	    LANE_CORNER=$$corner ECO_DB=$(ECO_LANE)/7_2_eco.odb ECO_VIEWS=$(ECO_LANE)/views $(LANE_OPENROAD) flow/eco/lane_views.tcl \
	      > $(ECO_LANE)/views/$$corner.log 2>&1 || { tail -20 $(ECO_LANE)/views/$$corner.log; exit 1; }; \
	  done)

eco-lane: eco-lane-views

# top: release 1.1's routed top with the sequencer's fit_valid change patched in and the patched lane
# inside. The lane keeps its pins, outline and abstract, so only the top's GDS takes its layout.
ECO_RELEASE_TOP = build/top
ECO_RELEASE_TOP_SYNTH = $(TOP_NETLIST)
ECO_TOP = $(ECO_BUILD)/top
ECO_TOP_SYNTH = $(ECO_TOP)/1_2_yosys.v
ECO_TOP_MODULE = bbfb_sequencer$$bbfb_top.u_sequencer
ECO_TOP_LEFS = $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LANE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ECO_LANE)/views/bbfb_lane.lef
ECO_TOP_GDS_CELLS = $(LANE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(LANE_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(ECO_LANE)/7_2_eco.gds

.PHONY: eco-top-synth eco-top-patch eco-top eco-top-lane eco-removed

# the patched top RTL synthesised from the copy's root against the lane's abstract, keeping release
# 1.1's synthesis of every module but the sequencer
eco-top-synth: eco-copy
	$(call eco_step,$(ECO_TOP_SYNTH),$(ECO_RELEASE_TOP_SYNTH) $(ECO_REPO)/rtl/*/*.sv $(ECO_REPO)/flow/top/config.mk \
	  $(ECO_REPO)/constraints/bbfb_top.sdc $(ECO_RELEASE_LANE)/views/bbfb_lane.lef scripts/eco_splice.py,\
	  rm -rf $(ECO_TOP)/orfs; \
	  (cd $(ECO_REPO) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO_REPO))/flow/top/config.mk \
	    WORK_HOME=$(abspath $(ECO_TOP))/orfs TOP_LANE_ABSTRACT=$(abspath $(ECO_RELEASE_LANE))/views NUM_CORES=4 synth) \
	    > $(ECO_TOP)/1_synth.log 2>&1 || { tail -20 $(ECO_TOP)/1_synth.log; exit 1; }; \
	  $(PYTHON) scripts/eco_splice.py --release $(ECO_RELEASE_TOP_SYNTH) \
	    --patched $(ECO_TOP)/orfs/results/ihp-sg13g2/bbfb_top/base/1_2_yosys.v \
	    --module '$(ECO_TOP_MODULE)' --out $(ECO_TOP_SYNTH))

# one gate before the fit_valid register of release 1.1's routed top, placed and routed
eco-top-patch: eco-top-synth eco-lane-views
	$(call eco_step,$(ECO_TOP)/7_1_eco.odb,$(ECO_TOP_SYNTH) $(ECO_RELEASE_TOP)/6_1_eco.odb $(ECO_LANE)/views/bbfb_lane_slow.lib \
	  flow/eco/top_patch.tcl flow/common/common.tcl flow/top/libraries.tcl flow/top/names.tcl flow/top/htree.tcl $(TOP_SDC),\
	  cp flow/eco/top_patch.tcl $(ECO_TOP)/top_patch.tcl && \
	  TOP_SDC="$(TOP_SDC)" TOP_LANE_ABSTRACT=$(ECO_LANE)/views TOP_CORNERS=slow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    ECO_START=$(ECO_RELEASE_TOP)/6_1_eco.odb ECO_OUT=$(ECO_TOP) ECO_STAGE=7_1_eco \
	    $(ECO_OPENROAD) $(ECO_TOP)/top_patch.tcl > $(ECO_TOP)/7_1_eco.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/7_1_eco.log; exit 1; })

# GDS from the patched top's DEF, with the patched lane's layout
eco-top: eco-top-patch
	$(call eco_step,$(ECO_TOP)/7_1_eco.gds,$(ECO_TOP)/7_1_eco.def $(ECO_RELEASE_LANE)/views/bbfb_lane.lef \
	  $(ECO_LANE)/views/bbfb_lane.lef $(ECO_LANE)/7_2_eco.gds flow/top/check_gds.py,\
	  cmp $(ECO_RELEASE_LANE)/views/bbfb_lane.lef $(ECO_LANE)/views/bbfb_lane.lef \
	    || { echo "the patched lane's abstract differs from release 1.1's"; exit 1; }; \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt \
	    --output $(ECO_TOP)/bbfb_top.lyt --lef-files $(ECO_TOP_LEFS) --reference-dir $(ECO_TOP) \
	    --map-files $(LANE_PLATFORM)/sg13g2.map > $(ECO_TOP)/7_1_eco_gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=bbfb_top -rd in_def=$(ECO_TOP)/7_1_eco.def \
	    -rd in_files="$(ECO_TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$(ECO_TOP)/7_1_eco_partial.gds \
	    -rd tech_file=$(ECO_TOP)/bbfb_top.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_TOP)/7_1_eco_gds.log 2>&1 && \
	  $(PYTHON_EXE) flow/top/check_gds.py $(ECO_TOP)/7_1_eco_partial.gds bbfb_top 2 >> $(ECO_TOP)/7_1_eco_gds.log 2>&1 && \
	  mv $(ECO_TOP)/7_1_eco_partial.gds $(ECO_TOP)/7_1_eco.gds)

# whole sign-off runs of the ECO: the lane first, since the levels check of each top configuration
# reads its verdict
ECO_LANE_RUN = build/signoff/bbfb_lane_eco
ECO_TOP_RUN = build/signoff/bbfb_top_eco

.PHONY: eco-built eco-signoff eco-lane-signoff eco-top-signoff eco-grow-damp-signoff eco-checks eco-scan eco-four-state eco-measure eco-views

eco-built: eco-lane eco-removed eco-top eco-top-lane

eco-lane-signoff: eco-lane eco-cases
	signoff run signoff/bbfb_lane_eco.toml -j $(SIGNOFF_JOBS)

eco-top-signoff: eco-top eco-cases
	signoff run signoff/bbfb_top_eco.toml -j $(SIGNOFF_JOBS)

# the grow-damp configuration: the ECO top with the grow-damp case in its bench and its goal
eco-grow-damp-signoff: eco-top eco-grow-damp-design
	signoff run $(ECO_GROW_DAMP_CONFIG) -j $(SIGNOFF_JOBS)

# the lane first; then the two top configurations side by side
eco-signoff: eco-designs
	@failed=0; \
	$(MAKE) eco-lane-signoff || failed=1; \
	$(MAKE) -k -j2 eco-top-signoff eco-grow-damp-signoff || failed=1; \
	test $$failed -eq 0

# the scan flush of every chain of both ECO databases, after the damaged copies fail
eco-scan:
	$(MAKE) check-scan-lane LANE_SCAN_DB=$(ECO_LANE)/7_2_eco.odb CHECKS_BUILD=$(ECO_BUILD)/checks
	$(MAKE) check-scan-top TOP_SCAN_DB=$(ECO_TOP)/7_1_eco.odb LANE_SCAN_NETLIST=$(ECO_LANE)/7_2_eco.v \
	  CHECKS_BUILD=$(ECO_BUILD)/checks

# the four-state run on the patched RTL, after a patched copy of it fails
eco-four-state: eco-copy
	rm -rf $(ECO_BUILD)/checks/four_state_case
	mkdir -p $(ECO_BUILD)/checks/four_state_case
	cp -r $(ECO_REPO)/rtl $(ECO_BUILD)/checks/four_state_case/
	patch -s -p1 -d $(ECO_BUILD)/checks/four_state_case < tests/cases/four_state_read_pending_reset.patch
	! $(FOUR_STATE) --rtl $(ECO_BUILD)/checks/four_state_case/rtl --work $(ECO_BUILD)/checks/four_state_case \
	  > $(ECO_BUILD)/checks/four_state_case/result
	grep "FOUR STATE FAIL: unknown control outputs" $(ECO_BUILD)/checks/four_state_case/result
	$(FOUR_STATE) --rtl $(ECO_REPO)/rtl --work $(ECO_BUILD)/checks/four_state

# the project's measurements on the ECO databases and their sign-off runs
eco-measure:
	$(MAKE) measure MEASURE_BUILD=$(ECO_BUILD)/measure MEASURE_LANE_RUN=$(ECO_LANE_RUN) MEASURE_TOP_RUN=$(ECO_TOP_RUN) \
	  MEASURE_LANE_DB=$(ECO_LANE)/7_2_eco.odb MEASURE_TOP_DB=$(ECO_TOP)/7_1_eco.odb

# hand-off views of both ECO levels
eco-views:
	$(MAKE) views VIEWS_BUILD=$(ECO_BUILD)/views VIEWS_LANE_DB=$(ECO_LANE)/7_2_eco.odb VIEWS_LANE_GDS=$(ECO_LANE)/7_2_eco.gds \
	  VIEWS_LANE_PARASITICS=$(ECO_LANE_RUN)/parasitics VIEWS_TOP_DB=$(ECO_TOP)/7_1_eco.odb \
	  VIEWS_TOP_GDS=$(ECO_TOP)/7_1_eco.gds VIEWS_TOP_PARASITICS=$(ECO_TOP_RUN)/parasitics

eco-checks:
	@passed=0; failed=0; \
	for step in eco-scan eco-four-state eco-measure eco-views eco-grow-damp eco-grow-damp-netlist; do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "eco checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the lane inside the top's GDS is the patched one: release 1.1's lane must differ from it first
eco-top-lane: eco-top
	! $(PYTHON_EXE) scripts/eco_lane_in_top.py $(ECO_TOP)/7_1_eco.gds $(ECO_RELEASE_LANE)/6_1_eco.gds bbfb_lane \
	  > $(ECO_TOP)/lane_in_top_release.result 2>&1
	grep "LANE IN TOP FAIL: " $(ECO_TOP)/lane_in_top_release.result
	$(PYTHON_EXE) scripts/eco_lane_in_top.py $(ECO_TOP)/7_1_eco.gds $(ECO_LANE)/7_2_eco.gds bbfb_lane

# The cells that the sweep removed are exceptions to the frozen placement and clock tree.
# signoff/bbfb_lane_eco_removed.toml is this list as committed, and must equal the one just written.
eco-removed: eco-lane-patch
	{ echo "# the cells that the lane ECO removes, written by make eco-removed from its stage 7_1_patch"; \
	  echo "[frozen]"; \
	  echo "except = ["; sed 's/.*/  "&",/' $(ECO_LANE)/removed.txt; echo "]"; \
	  echo 'reason = "the old cones of log_magnitude and log_byte, swept by the log-magnitude ECO"'; \
	} > $(ECO_LANE)/removed.toml
	cmp $(ECO_LANE)/removed.toml signoff/bbfb_lane_eco_removed.toml
