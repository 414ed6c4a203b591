SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all cases model-study ci ci-function ci-lane ci-early signoff clean

all: ci

include flow/lane/lane.mk
include flow/top/top.mk

# bench vectors from the reference model
cases:
	$(PYTHON) model/cases.py --out build/cases

model-study:
	mkdir -p build/model
	$(PYTHON) model/fit_study.py
	$(PYTHON) model/mode_study.py

# bench, lock and design at both levels
ci-function: cases
	signoff run signoff/bbfb_top.toml -j 4 --only lock,design,bench --out build/signoff/top_function
	signoff run signoff/bbfb_lane.toml -j 4 --only lock,design,bench --out build/signoff/lane_function

# lane flow through placement and its floorplan and scan targets
ci-lane: lane-place lane-check lane-check-cases

# constraints of both levels before routing
ci-early: lane-place top-synth
	signoff run signoff/bbfb_lane.toml -j 4 --early build/lane/3_4_detail_place.odb --out build/signoff/lane_early
	signoff run signoff/bbfb_top.toml -j 4 --early $(TOP_NETLIST) --out build/signoff/top_early

ci: ci-function ci-lane ci-early

clean:
	rm -rf build/*
