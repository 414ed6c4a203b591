STRESS_BUILD = build/stress
STRESS_SEED ?= 1
STRESS_CONFIG = $(STRESS_BUILD)/bbfb_top_stress.toml
STRESS_RUN = $(STRESS_BUILD)/signoff
STRESS_CASE_RUN = $(STRESS_BUILD)/judged_at_issue
STRESS_READ_RUN = $(STRESS_BUILD)/capture_read_old
STRESS_LOG = bench/run.test=stress.log

.PHONY: stress stress-config

# design.json holds the twelve runs that the bench check allows, so this run takes a copy of the
# top's configuration whose bench holds the stress case alone
stress-config:
	mkdir -p $(STRESS_BUILD)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); design["bench"]["plusargs"] = ["+test=stress"]; json.dump(design, sys.stdout, indent=1)' > $(STRESS_BUILD)/design.json
	sed 's|^design = "design.json"$$|design = "$(STRESS_BUILD)/design.json"|' signoff/bbfb_top.toml > $(STRESS_CONFIG)
	grep -q '^design = "$(STRESS_BUILD)/design.json"$$' $(STRESS_CONFIG)

# the bench must first fail on the expectations of a model that judges coefficient writes when
# they are issued, and on those of a model that answers reads of the record in collection with its
# old contents; the real expectations then overwrite them in build/cases
stress: stress-config
	STRESS_SEED=$(STRESS_SEED) $(PYTHON) tests/cases/stress_judged_at_issue.py build/cases
	! signoff run $(STRESS_CONFIG) -j 2 --only design,bench --out $(STRESS_CASE_RUN)
	grep -m 1 "ERROR cycle [0-9]*: op [0-9]* write 0x02[0-3][0-9a-f] response expected [02] got [02]" $(STRESS_CASE_RUN)/$(STRESS_LOG)
	grep "^BENCH FAIL" $(STRESS_CASE_RUN)/$(STRESS_LOG)
	STRESS_SEED=$(STRESS_SEED) $(PYTHON) tests/cases/stress_capture_read_old.py build/cases
	! signoff run $(STRESS_CONFIG) -j 2 --only design,bench --out $(STRESS_READ_RUN)
	grep -m 1 "ERROR cycle [0-9]*: op [0-9]* read 0x[23][0-9a-f]\{3\} data expected" $(STRESS_READ_RUN)/$(STRESS_LOG)
	grep "^BENCH FAIL" $(STRESS_READ_RUN)/$(STRESS_LOG)
	STRESS_SEED=$(STRESS_SEED) $(PYTHON) model/cases.py --out build/cases --only stress
	signoff run $(STRESS_CONFIG) -j 2 --only design,bench --out $(STRESS_RUN)
	grep -x "BENCH PASS" $(STRESS_RUN)/$(STRESS_LOG)
	! grep "BENCH FAIL" $(STRESS_RUN)/$(STRESS_LOG)
