GROW_DAMP_BUILD = build/grow_damp
GROW_DAMP_RUN = $(GROW_DAMP_BUILD)/signoff
GROW_DAMP_LOG = $(GROW_DAMP_RUN)/bench/run.test=grow_damp.log
GROW_DAMP_REPORT = $(PYTHON) scripts/grow_damp_report.py

.PHONY: grow-damp

# design.json holds the twelve runs that the bench check allows, so this run takes a copy of the
# top's configuration whose bench holds the grow-damp case alone; the report must refuse the log of
# a failed run before it reads the real one
grow-damp:
	$(PYTHON) model/cases.py --out build/cases --only grow_damp
	mkdir -p $(GROW_DAMP_BUILD)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); design["bench"]["plusargs"] = ["+test=grow_damp"]; json.dump(design, sys.stdout, indent=1)' > $(GROW_DAMP_BUILD)/design.json
	sed 's|^design = "design.json"$$|design = "$(GROW_DAMP_BUILD)/design.json"|' signoff/bbfb_top.toml > $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml
	grep -q '^design = "$(GROW_DAMP_BUILD)/design.json"$$' $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml
	signoff run $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml -j 2 --only design,bench --out $(GROW_DAMP_RUN)
	sed -f tests/cases/grow_damp_bench_failed.sed $(GROW_DAMP_LOG) > $(GROW_DAMP_BUILD)/bench_failed.log
	! $(GROW_DAMP_REPORT) --log $(GROW_DAMP_BUILD)/bench_failed.log --out $(GROW_DAMP_BUILD)/bench_failed > $(GROW_DAMP_BUILD)/bench_failed.result
	grep "GROW DAMP FAIL: the bench run did not pass" $(GROW_DAMP_BUILD)/bench_failed.result
	$(GROW_DAMP_REPORT) --log $(GROW_DAMP_LOG) --run $(GROW_DAMP_RUN)/report.json --out runs
