SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

.PHONY: all cases model-study ci ci-function ci-lane ci-early ci-eco signoff lane-signoff top-signoff lane-built levels-signoff \
  check-scan-final clean FORCE

all: ci

# stages depend on the content of their committed inputs, not on their dates: each input has a
# checksum file under build/stamps that is rewritten only when the content changes
STAMPS = build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D); sum=$$(sha256sum < $<); test -f $@ && test "$$(cat $@)" = "$$sum" || echo "$$sum" > $@

include flow/lane/lane.mk
include flow/top/top.mk
include flow/checks.mk
include flow/measure.mk
include flow/grow_damp.mk
include flow/stress.mk
include flow/views.mk
include flow/eco.mk
include flow/eco_function.mk
include flow/eco_grow_damp.mk
include flow/eco_fit_valid.mk

# bench vectors from the reference model
cases:
	$(PYTHON) model/cases.py --out build/cases

model-study:
	mkdir -p build/model
	$(PYTHON) model/fit_study.py
	$(PYTHON) model/mode_study.py

# bench, coverage, lock, design and mutants at both levels, and release 1.1's grow-damp case and
# its report on the RTL
ci-function: cases
	signoff run signoff/bbfb_top.toml -j 4 --only lock,design,bench,coverage --out build/signoff/top_function
	signoff run signoff/bbfb_lane.toml -j 4 --only lock,design,bench,coverage --out build/signoff/lane_function
	signoff run signoff/bbfb_top.toml -j 8 --only mutants --out build/signoff/top_mutants
	signoff run signoff/bbfb_lane.toml -j 8 --only mutants --out build/signoff/lane_mutants
	$(MAKE) grow-damp

# lane flow through placement, its floorplan and scan targets, the scan flush and the four-state run
ci-lane: lane-place lane-check lane-check-cases check-scan-lane check-four-state

# constraints of both levels before routing
ci-early: lane-place top-synth
	signoff run signoff/bbfb_lane.toml -j 4 --early build/lane/3_4_detail_place.odb --out build/signoff/lane_early
	signoff run signoff/bbfb_top.toml -j 4 --early $(TOP_NETLIST) --out build/signoff/top_early

# the log-magnitude ECO on its patched copy: the model's targets, the unit testbench, then bench,
# coverage and mutants of both ECO configurations, after the fit case fails without the sequencer's
# change
ci-eco: eco-designs eco-cases eco-grow-damp-design eco-model-check eco-unit eco-grow-damp-study eco-fit-valid-case
	signoff run signoff/bbfb_lane_eco.toml -j 4 --only lock,design,bench,coverage --out build/signoff/lane_eco_function
	signoff run signoff/bbfb_top_eco.toml -j 4 --only lock,design,bench,coverage --out build/signoff/top_eco_function
	signoff run signoff/bbfb_lane_eco.toml -j 8 --only mutants --out build/signoff/lane_eco_mutants
	signoff run signoff/bbfb_top_eco.toml -j 8 --only mutants --out build/signoff/top_eco_mutants

# every step runs; any failure fails ci
CI_STEPS = ci-function ci-lane ci-early stress ci-eco

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every level from the committed files to GDS, each level's whole sign-off run, then the scan
# flushes, the four-state run and the project's own measurements on the routed databases, the
# hand-off views and the grow-damp case on the netlists; every step runs, and the verdicts stand in
# build/signoff, build/checks, build/measure, build/views and runs/grow-damp.rst
SIGNOFF_JOBS ?= 12
SIGNOFF_STEPS = lane-built levels-signoff check-scan-final check-four-state measure views grow-damp-netlist \
  eco-built eco-signoff eco-checks

# the lane to its views first, so that the top's make finds them when it starts; then the lane's
# sign-off runs beside the top's flow. The top's sign-off reads the lane's verdict, so it starts
# after the lane's run has ended.
lane-built: build/lane/6_1_eco.gds build/lane/views/bbfb_lane.lef $(LANE_LATENCY)

levels-signoff:
	@failed=0; \
	$(MAKE) -k -j2 lane-signoff build/top/6_1_eco.gds || failed=1; \
	$(MAKE) top-signoff || failed=1; \
	test $$failed -eq 0

lane-signoff: build/lane/6_1_eco.gds build/lane/views/bbfb_lane.lef cases
	signoff run signoff/bbfb_lane.toml -j $(SIGNOFF_JOBS)

top-signoff: build/top/6_1_eco.gds cases
	signoff run signoff/bbfb_top.toml -j $(SIGNOFF_JOBS)

check-scan-final: build/top/6_1_eco.odb build/lane/6_1_eco.odb
	$(MAKE) check-scan-lane LANE_SCAN_DB=build/lane/6_1_eco.odb
	$(MAKE) check-scan-top TOP_SCAN_DB=build/top/6_1_eco.odb

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*

# layout picture of the placed lane
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

runs/lane_placed.png: build/lane/3_4_detail_place.odb $(call stamp,scripts/layout_image.py)
	DATABASE=$< DEF=build/lane/3_4_detail_place.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py build/lane/3_4_detail_place.def $@ \
	  $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# layout picture of the routed top, with the lanes' SRAMs from the lane's GDS and the H-tree in bold
runs/top_routed.png: build/top/6_1_eco.def build/lane/6_1_eco.gds $(call stamp,scripts/layout_image.py)
	$(PYTHON_EXE) scripts/layout_image.py $< $@ $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath build/lane/views/bbfb_lane.lef) \
	  --block-gds build/lane/6_1_eco.gds --clock-nets '^clk_htree_'
