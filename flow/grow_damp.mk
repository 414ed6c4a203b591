GROW_DAMP_BUILD = build/grow_damp
GROW_DAMP_RUN = $(GROW_DAMP_BUILD)/signoff
GROW_DAMP_LOG = $(GROW_DAMP_RUN)/bench/run.test=grow_damp.log
GROW_DAMP_REPORT = $(PYTHON) scripts/grow_damp_report.py

.PHONY: grow-damp grow-damp-netlist grow-damp-config

# design.json holds the twelve runs that the bench check allows, so this run takes a copy of the
# top's configuration whose bench holds the grow-damp case alone; the report must refuse the log of
# a failed run before it reads the real one
grow-damp-config:
	$(PYTHON) model/cases.py --out build/cases --only grow_damp
	mkdir -p $(GROW_DAMP_BUILD)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); design["bench"]["plusargs"] = ["+test=grow_damp"]; json.dump(design, sys.stdout, indent=1)' > $(GROW_DAMP_BUILD)/design.json
	sed 's|^design = "design.json"$$|design = "$(GROW_DAMP_BUILD)/design.json"|' signoff/bbfb_top.toml > $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml
	grep -q '^design = "$(GROW_DAMP_BUILD)/design.json"$$' $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml

grow-damp: grow-damp-config
	signoff run $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml -j 2 --only design,bench --out $(GROW_DAMP_RUN)
	sed -f tests/cases/grow_damp_bench_failed.sed $(GROW_DAMP_LOG) > $(GROW_DAMP_BUILD)/bench_failed.log
	! $(GROW_DAMP_REPORT) --log $(GROW_DAMP_BUILD)/bench_failed.log --out $(GROW_DAMP_BUILD)/bench_failed > $(GROW_DAMP_BUILD)/bench_failed.result
	grep "GROW DAMP FAIL: the bench run did not pass" $(GROW_DAMP_BUILD)/bench_failed.result
	$(GROW_DAMP_REPORT) --log $(GROW_DAMP_LOG) --run $(GROW_DAMP_RUN)/report.json --out runs

# the same case also through sign-off's gate-level check on the synthesis netlist and the routed
# databases' netlists (four starts each); every run must read what the RTL run read, and the report
# must first refuse a copy of one run with a flipped read
GROW_DAMP_GATESIM = $(GROW_DAMP_RUN)/gatesim/*/run.test=grow_damp.*.log

grow-damp-netlist: grow-damp-config build/top/6_1_eco.odb build/lane/6_1_eco.odb
	signoff run $(GROW_DAMP_BUILD)/bbfb_top_grow_damp.toml -j 4 --only design,bench,gatesim --out $(GROW_DAMP_RUN)
	test $$(ls $(GROW_DAMP_GATESIM) | wc -l) -eq 8
	$(PYTHON) tests/cases/grow_damp_read_flipped.py $(GROW_DAMP_RUN)/gatesim/final/run.test=grow_damp.seed1.log $(GROW_DAMP_BUILD)/read_flipped.log
	! $(GROW_DAMP_REPORT) --log $(GROW_DAMP_LOG) --netlist-log $(GROW_DAMP_BUILD)/read_flipped.log --out $(GROW_DAMP_BUILD)/read_flipped > $(GROW_DAMP_BUILD)/read_flipped.result
	grep "GROW DAMP FAIL: .*read_flipped.log read 1 AXI words otherwise than the RTL run" $(GROW_DAMP_BUILD)/read_flipped.result
	$(GROW_DAMP_REPORT) --log $(GROW_DAMP_LOG) --run $(GROW_DAMP_RUN)/report.json --netlist-log $(GROW_DAMP_GATESIM) --out runs
