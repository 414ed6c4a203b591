ECO_GROW_DAMP_BUILD = $(ECO_BUILD)/grow_damp
ECO_GROW_DAMP_CONFIG = signoff/bbfb_top_eco_grow_damp.toml
ECO_GROW_DAMP_DESIGN = $(ECO_BUILD)/designs/bbfb_top_grow_damp.json
ECO_GROW_DAMP_CASES = $(ECO_GROW_DAMP_BUILD)/cases
ECO_GROW_DAMP_RUN = $(ECO_GROW_DAMP_BUILD)/signoff
ECO_GROW_DAMP_LOG = $(ECO_GROW_DAMP_RUN)/bench/run.test=grow_damp,cases=cases.log
ECO_GROW_DAMP_PATCH = eco/40-grow-damp-figure.patch

# release 1.1 with the patched bench alone
ECO_RELEASE_BUILD = $(ECO_GROW_DAMP_BUILD)/release_1_1
ECO_RELEASE_CASES = $(ECO_RELEASE_BUILD)/cases
ECO_RELEASE_RUN = $(ECO_RELEASE_BUILD)/signoff
ECO_RELEASE_LOG = $(ECO_RELEASE_RUN)/bench/run.test=grow_damp,cases=cases.log

# the grow-damp configuration's design: the top's bench runs but the one that its extra bench holds,
# and the grow-damp case with its reference rates (scripts/grow_damp_design.py)
ECO_GROW_DAMP_BENCH = $(PYTHON) scripts/grow_damp_design.py --config $(ECO_GROW_DAMP_CONFIG)
# release 1.1's RTL with the patched bench: the grow-damp case alone, whose folder holds no other vectors
ECO_GROW_DAMP_BENCH_ALONE = $(PYTHON) scripts/grow_damp_design.py --alone
ECO_GROW_DAMP_BAD_CONFIG = $(ECO_GROW_DAMP_BUILD)/extra_bench_renamed.toml

ECO_GROW_DAMP_REPORT = $(PYTHON) scripts/grow_damp_report.py --copy $(ECO_REPO) --cases $(ECO_GROW_DAMP_CASES) \
  --release-log $(ECO_RELEASE_LOG) --release-run $(ECO_RELEASE_RUN)/report.json --release-cases $(ECO_RELEASE_CASES)

.PHONY: eco-grow-damp eco-grow-damp-netlist eco-grow-damp-design eco-grow-damp-release

# the case generator of the copy writes the vectors and the exact rates beside them; the
# description must first be refused for a configuration whose extra bench names a run that the top's
# bench does not have
eco-grow-damp-design: eco-designs eco-cases
	mkdir -p $(ECO_GROW_DAMP_BUILD)
	$(PYTHON) $(ECO_REPO)/tests/cases/grow_damp.py --out $(ECO_GROW_DAMP_CASES)
	sed -f tests/cases/grow_damp_extra_bench_renamed.sed $(ECO_GROW_DAMP_CONFIG) > $(ECO_GROW_DAMP_BAD_CONFIG)
	grep -q '"+test=warm_up ' $(ECO_GROW_DAMP_BAD_CONFIG)
	! $(PYTHON) scripts/grow_damp_design.py --config $(ECO_GROW_DAMP_BAD_CONFIG) --design $(ECO_BUILD)/designs/bbfb_top.json \
	  --cases $(ECO_GROW_DAMP_CASES) > /dev/null 2> $(ECO_GROW_DAMP_BUILD)/extra_bench_renamed.result
	grep "GROW DAMP DESIGN FAIL: the extra bench's plusargs .* are not one run of the top's bench" \
	  $(ECO_GROW_DAMP_BUILD)/extra_bench_renamed.result
	$(ECO_GROW_DAMP_BENCH) --design $(ECO_BUILD)/designs/bbfb_top.json --cases $(ECO_GROW_DAMP_CASES) > $(ECO_GROW_DAMP_DESIGN)

# bad input: the RTL of release 1.1 with the patched bench passes the bench and fails the goal
# (about +12%); the goals check also names die_area_um2, which no RTL run measures, so the run's
# verdict is FAIL in any case and only the lines of the bench and of the goal are read
eco-grow-damp-release:
	$(MAKE) eco-copy ECO_BUILD=$(ECO_RELEASE_BUILD) ECO_PATCHES=$(ECO_GROW_DAMP_PATCH)
	$(PYTHON) $(ECO_RELEASE_BUILD)/repo/tests/cases/grow_damp.py --out $(ECO_RELEASE_CASES)
	$(PYTHON) scripts/eco_design.py --copy $(ECO_RELEASE_BUILD)/repo --cases $(ECO_RELEASE_CASES) \
	  $(ECO_RELEASE_BUILD)/repo/design.json $(ECO_RELEASE_BUILD)/bbfb_top.json
	$(ECO_GROW_DAMP_BENCH_ALONE) --design $(ECO_RELEASE_BUILD)/bbfb_top.json --cases $(ECO_RELEASE_CASES) \
	  > $(ECO_RELEASE_BUILD)/bbfb_top_grow_damp.json
	sed 's|^design = .*$$|design = "$(ECO_RELEASE_BUILD)/bbfb_top_grow_damp.json"|' $(ECO_GROW_DAMP_CONFIG) \
	  > $(ECO_RELEASE_BUILD)/bbfb_top_eco_grow_damp.toml
	grep -q '^design = "$(ECO_RELEASE_BUILD)/bbfb_top_grow_damp.json"$$' $(ECO_RELEASE_BUILD)/bbfb_top_eco_grow_damp.toml
	signoff run $(ECO_RELEASE_BUILD)/bbfb_top_eco_grow_damp.toml -j 2 -v --only design,bench,goals \
	  --out $(ECO_RELEASE_RUN) | tee $(ECO_RELEASE_BUILD)/signoff.result
	grep -E '^PASS +bench ' $(ECO_RELEASE_BUILD)/signoff.result
	grep -E '^ +fail +bench_growth_rate_error_pct/max: ' $(ECO_RELEASE_BUILD)/signoff.result

# the patched copy on RTL; the report must refuse a failed log and find release 1.1 outside the
# limits before it writes the record
eco-grow-damp: eco-grow-damp-design eco-grow-damp-release
	signoff run $(ECO_GROW_DAMP_CONFIG) -j 2 -v --only design,bench,goals --out $(ECO_GROW_DAMP_RUN) \
	  | tee $(ECO_GROW_DAMP_BUILD)/signoff.result
	grep -E '^PASS +bench ' $(ECO_GROW_DAMP_BUILD)/signoff.result
	sed -f tests/cases/grow_damp_bench_failed.sed $(ECO_GROW_DAMP_LOG) > $(ECO_GROW_DAMP_BUILD)/bench_failed.log
	! $(ECO_GROW_DAMP_REPORT) --log $(ECO_GROW_DAMP_BUILD)/bench_failed.log --out $(ECO_GROW_DAMP_BUILD)/bench_failed \
	  > $(ECO_GROW_DAMP_BUILD)/bench_failed.result
	grep "GROW DAMP FAIL: the bench run did not pass" $(ECO_GROW_DAMP_BUILD)/bench_failed.result
	! $(PYTHON) scripts/grow_damp_report.py --copy $(ECO_RELEASE_BUILD)/repo --cases $(ECO_RELEASE_CASES) \
	  --log $(ECO_RELEASE_LOG) --run $(ECO_RELEASE_RUN)/report.json --release-log $(ECO_RELEASE_LOG) \
	  --release-run $(ECO_RELEASE_RUN)/report.json --release-cases $(ECO_RELEASE_CASES) \
	  --out $(ECO_GROW_DAMP_BUILD)/release_limits > $(ECO_GROW_DAMP_BUILD)/release_limits.result
	grep "GROW DAMP FAIL: ECO: the lane fit of GROW of bunch [0-9]* is +[0-9.]*% from the exact fit" \
	  $(ECO_GROW_DAMP_BUILD)/release_limits.result
	$(ECO_GROW_DAMP_REPORT) --log $(ECO_GROW_DAMP_LOG) --run $(ECO_GROW_DAMP_RUN)/report.json --out runs

# the same through sign-off's gate-level check on the ECO's synthesis and final netlists (the
# databases that signoff/bbfb_top_eco_common.toml names); every run must read what the RTL run
# read, and the report must first refuse a copy of one run with a flipped read
ECO_GROW_DAMP_GATESIM = $(ECO_GROW_DAMP_RUN)/gatesim/*/run.test=grow_damp,cases=cases.*.log

eco-grow-damp-netlist: eco-grow-damp-design eco-grow-damp-release
	signoff run $(ECO_GROW_DAMP_CONFIG) -j 4 -v --only design,bench,gatesim,goals --out $(ECO_GROW_DAMP_RUN) \
	  | tee $(ECO_GROW_DAMP_BUILD)/signoff.result
	grep -E '^PASS +bench ' $(ECO_GROW_DAMP_BUILD)/signoff.result
	grep -E '^PASS +gatesim ' $(ECO_GROW_DAMP_BUILD)/signoff.result
	test $$(ls $(ECO_GROW_DAMP_GATESIM) | wc -l) -eq 8
	$(PYTHON) tests/cases/grow_damp_read_flipped.py $$(ls $(ECO_GROW_DAMP_GATESIM) | grep /final/ | head -1) \
	  $(ECO_GROW_DAMP_BUILD)/read_flipped.log
	! $(ECO_GROW_DAMP_REPORT) --log $(ECO_GROW_DAMP_LOG) --netlist-log $(ECO_GROW_DAMP_BUILD)/read_flipped.log \
	  --out $(ECO_GROW_DAMP_BUILD)/read_flipped > $(ECO_GROW_DAMP_BUILD)/read_flipped.result
	grep "GROW DAMP FAIL: .*read_flipped.log read 1 AXI words otherwise than the RTL run" \
	  $(ECO_GROW_DAMP_BUILD)/read_flipped.result
	$(ECO_GROW_DAMP_REPORT) --log $(ECO_GROW_DAMP_LOG) --run $(ECO_GROW_DAMP_RUN)/report.json \
	  --netlist-log $(ECO_GROW_DAMP_GATESIM) --target "make eco-grow-damp-netlist" --out runs

# where the lane fit's error comes from (runs/grow-damp-study.rst): the fit replayed from the
# specification's equations against the model, then least squares of the magnitude and of m, the
# recursion in real arithmetic, rounded to nearest and dithered, for release 1.1 and for the ECO;
# the replay must first refuse a copy whose lane swaps the two halves of the dither
ECO_STUDY_BUILD = $(ECO_GROW_DAMP_BUILD)/study
ECO_STUDY = $(PYTHON) scripts/grow_damp_study.py

.PHONY: eco-grow-damp-study

eco-grow-damp-study: eco-copy
	$(MAKE) eco-copy ECO_BUILD=$(ECO_RELEASE_BUILD) ECO_PATCHES=$(ECO_GROW_DAMP_PATCH)
	rm -rf $(ECO_STUDY_BUILD); mkdir -p $(ECO_STUDY_BUILD)/swapped
	cp -r $(ECO_REPO)/model $(ECO_REPO)/tests $(ECO_STUDY_BUILD)/swapped/
	sed -i -f tests/cases/grow_damp_study_dither_swapped.sed $(ECO_STUDY_BUILD)/swapped/model/lane.py
	grep -q 'dither_a = (dither >> 16)' $(ECO_STUDY_BUILD)/swapped/model/lane.py
	! $(ECO_STUDY) --copy $(ECO_STUDY_BUILD)/swapped --cases $(ECO_STUDY_BUILD)/swapped/cases --label swapped \
	  --out $(ECO_STUDY_BUILD)/swapped.rst > $(ECO_STUDY_BUILD)/swapped.result
	grep "GROW DAMP STUDY FAIL: bunch [0-9]* turn [0-9]*: the replay gives" $(ECO_STUDY_BUILD)/swapped.result
	$(ECO_STUDY) --copy $(ECO_RELEASE_BUILD)/repo --cases $(ECO_STUDY_BUILD)/release_1_1 --label "release 1.1" \
	  --out $(ECO_STUDY_BUILD)/release_1_1.rst
	$(ECO_STUDY) --copy $(ECO_REPO) --cases $(ECO_STUDY_BUILD)/eco --label "release 1.2 (ECO)" \
	  --out $(ECO_STUDY_BUILD)/eco.rst
	{ printf '%s\n' 'Grow-damp lane fit: sources of error' '====================================' '' \
	  'Written by make eco-grow-damp-study (scripts/grow_damp_study.py, whose docstring defines each' \
	  'column) from the grow-damp case of each tree. Errors are against the least-squares slope of' \
	  'the floating-point log2 of sqrt(I^2 + Q^2) on the 256 turns of GROW. In each tree the fit,' \
	  'replayed first from the equations of the specification (Growth fit), equals the model'"'"'s a and' \
	  'b in every turn of every selected bunch.' ''; \
	  cat $(ECO_STUDY_BUILD)/release_1_1.rst; echo; cat $(ECO_STUDY_BUILD)/eco.rst; } > runs/grow-damp-study.rst
