MEASURE_BUILD = build/measure
MEASURE_CASES = $(MEASURE_BUILD)/cases
MEASURE_OPENROAD = openroad -exit -no_init -threads 4
MEASURE_LANE_SDC = constraints/bbfb_lane.sdc constraints/bbfb_lane_scan.sdc
MEASURE_TOP_SDC = constraints/bbfb_top.sdc constraints/bbfb_top_scan.sdc
MEASURE_SCRIPTS = $(wildcard scripts/measure/*.py scripts/measure/*.tcl)

# whole sign-off runs of both levels and the routed databases
MEASURE_LANE_RUN = build/signoff/bbfb_lane
MEASURE_TOP_RUN = build/signoff/bbfb_top
MEASURE_LANE_NETLIST = $(MEASURE_LANE_RUN)/layout/final.v
MEASURE_LANE_PARASITICS = --block-spef slow=$(MEASURE_LANE_RUN)/parasitics/slow_1p08V_125C.spef \
  --block-spef fast=$(MEASURE_LANE_RUN)/parasitics/fast_1p32V_m40C.spef
MEASURE_TOP_NETLIST = $(MEASURE_TOP_RUN)/layout/final.v
MEASURE_TOP_PARASITICS = --spef slow=$(MEASURE_TOP_RUN)/parasitics/slow_1p08V_125C.spef \
  --spef fast=$(MEASURE_TOP_RUN)/parasitics/fast_1p32V_m40C.spef
MEASURE_LANE_DB = build/lane/6_1_eco.odb
MEASURE_TOP_DB = build/top/6_1_eco.odb
MEASURE_NOTE =

MEASURE_FLAT = --top bbfb_top --netlist $(MEASURE_LANE_NETLIST) $(MEASURE_TOP_NETLIST) \
  --block bbfb_lane $(MEASURE_LANE_PARASITICS) --sdc $(MEASURE_TOP_SDC)

.PHONY: measure measure-flat-timing measure-clock measure-hold-share measure-lane-area measure-channels measure-placed

# every measurement runs; any failure fails the whole
MEASURE_STEPS = measure-flat-timing measure-clock measure-hold-share measure-lane-area measure-channels

measure:
	@passed=0; failed=0; \
	for step in $(MEASURE_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Until the top's sign-off run exists, the placed top stands in without parasitics and without a clock
# tree. Its figures only show that the measurements run.
MEASURE_STANDIN = $(MEASURE_BUILD)/standin/bbfb_top.v

$(MEASURE_STANDIN): build/top/3_place.odb
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(MEASURE_OPENROAD) scripts/scan_shift/write_netlist.tcl > $(@D)/write_netlist.log

# The placed top has no H-tree wiring yet, so measure-taps, which reads it, is left out there.
measure-placed: $(MEASURE_STANDIN)
	$(MAKE) measure MEASURE_BUILD=$(MEASURE_BUILD)/placed MEASURE_TOP_NETLIST=$(MEASURE_STANDIN) \
	  MEASURE_STEPS="$(filter-out measure-taps,$(MEASURE_STEPS))" \
	  MEASURE_TOP_PARASITICS=--no-top-parasitics MEASURE_TOP_DB=build/top/3_place.odb \
	  MEASURE_NOTE="placed top without clock tree or parasitics, for development only"

# the lane with its hold cells turned into buffers first, timed as its own top, which must miss hold
$(MEASURE_CASES)/hold_cells_removed.v: $(MEASURE_LANE_NETLIST) $(call stamp,tests/cases/measure_hold_cells_removed.py)
	mkdir -p $(@D)
	$(PYTHON) tests/cases/measure_hold_cells_removed.py $< $@

measure-flat-timing: $(MEASURE_CASES)/hold_cells_removed.v $(MEASURE_TOP_NETLIST) $(call stamp,$(MEASURE_SCRIPTS))
	! $(PYTHON) scripts/measure/flat_timing.py --top bbfb_lane --netlist $< \
	  --spef fast=$(MEASURE_LANE_RUN)/parasitics/fast_1p32V_m40C.spef --modes func --corners fast \
	  --sdc $(MEASURE_LANE_SDC) --work $(MEASURE_CASES)/hold_cells_removed \
	  --csv $(MEASURE_CASES)/hold_cells_removed.csv > $(MEASURE_CASES)/hold_cells_removed.result
	grep -E "^hold_slack_func_fast_ns .* FAIL$$" $(MEASURE_CASES)/hold_cells_removed.result
	$(PYTHON) scripts/measure/flat_timing.py $(MEASURE_FLAT) $(MEASURE_TOP_PARASITICS) \
	  --work $(MEASURE_BUILD)/flat_timing --csv $(MEASURE_BUILD)/flat_timing.csv --note "$(MEASURE_NOTE)"

# the last lane's clock pin behind a delay cell first, which must break the tap spread
measure-clock: $(MEASURE_TOP_NETLIST) $(call stamp,$(MEASURE_SCRIPTS) tests/cases/measure_lane_clock_delayed.py)
	mkdir -p $(MEASURE_CASES)
	$(PYTHON) tests/cases/measure_lane_clock_delayed.py $< $(MEASURE_CASES)/lane_clock_delayed.v
	! $(PYTHON) scripts/measure/clock.py --top bbfb_top \
	  --netlist $(MEASURE_LANE_NETLIST) $(MEASURE_CASES)/lane_clock_delayed.v --no-top-parasitics \
	  --block bbfb_lane $(MEASURE_LANE_PARASITICS) --corners slow --sdc $(MEASURE_TOP_SDC) \
	  --work $(MEASURE_CASES)/lane_clock_delayed --csv $(MEASURE_CASES)/lane_clock_delayed.csv \
	  > $(MEASURE_CASES)/lane_clock_delayed.result
	grep -E "^tap_arrival_spread_slow_ps .* FAIL$$" $(MEASURE_CASES)/lane_clock_delayed.result
	$(PYTHON) scripts/measure/clock.py $(MEASURE_FLAT) $(MEASURE_TOP_PARASITICS) \
	  --work $(MEASURE_BUILD)/clock --csv $(MEASURE_BUILD)/clock.csv --note "$(MEASURE_NOTE)"

# 3,000 more hold cells in a copy of the lane first
measure-hold-share: $(MEASURE_LANE_DB) $(MEASURE_TOP_DB) $(call stamp,$(MEASURE_SCRIPTS) tests/cases/measure_hold_cells_added.tcl)
	mkdir -p $(MEASURE_CASES)
	PLACED=$(MEASURE_LANE_DB) CASE=$(MEASURE_CASES)/hold_cells_added.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_hold_cells_added.tcl > $(MEASURE_CASES)/hold_cells_added.log
	! $(PYTHON) scripts/measure/hold_share.py --lane $(MEASURE_CASES)/hold_cells_added.odb --top $(MEASURE_TOP_DB) \
	  --work $(MEASURE_CASES)/hold_cells_added --csv $(MEASURE_CASES)/hold_cells_added.csv \
	  > $(MEASURE_CASES)/hold_cells_added.result
	grep -E "^hold_buffer_share_lane_pct .* FAIL$$" $(MEASURE_CASES)/hold_cells_added.result
	$(PYTHON) scripts/measure/hold_share.py --lane $(MEASURE_LANE_DB) --top $(MEASURE_TOP_DB) \
	  --work $(MEASURE_BUILD)/hold_share --csv $(MEASURE_BUILD)/hold_buffer_share.csv --note "$(MEASURE_NOTE)"

# a copy of the lane with a square outline first
measure-lane-area: $(MEASURE_LANE_DB) $(call stamp,$(MEASURE_SCRIPTS) tests/cases/measure_lane_square.tcl)
	mkdir -p $(MEASURE_CASES)
	PLACED=$(MEASURE_LANE_DB) CASE=$(MEASURE_CASES)/lane_square.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_lane_square.tcl > $(MEASURE_CASES)/lane_square.log
	! $(PYTHON) scripts/measure/lane_area.py --lane $(MEASURE_CASES)/lane_square.odb \
	  --work $(MEASURE_CASES)/lane_square --csv $(MEASURE_CASES)/lane_square.csv > $(MEASURE_CASES)/lane_square.result
	grep -E "^lane_aspect_ratio .* FAIL$$" $(MEASURE_CASES)/lane_square.result
	$(PYTHON) scripts/measure/lane_area.py --lane $(MEASURE_LANE_DB) \
	  --work $(MEASURE_BUILD)/lane_area --csv $(MEASURE_BUILD)/lane_area.csv

# the east blocks moved 20 um further east in a copy of the top first
measure-channels: $(MEASURE_TOP_DB) $(call stamp,$(MEASURE_SCRIPTS) tests/cases/measure_channel_widened.tcl)
	mkdir -p $(MEASURE_CASES)
	PLACED=$< CASE=$(MEASURE_CASES)/channel_widened.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_channel_widened.tcl > $(MEASURE_CASES)/channel_widened.log
	! $(PYTHON) scripts/measure/channels.py --top $(MEASURE_CASES)/channel_widened.odb \
	  --work $(MEASURE_CASES)/channel_widened --csv $(MEASURE_CASES)/channel_widened.csv \
	  > $(MEASURE_CASES)/channel_widened.result
	grep -E "^channel_\S+ .* FAIL$$" $(MEASURE_CASES)/channel_widened.result
	$(PYTHON) scripts/measure/channels.py --top $(MEASURE_TOP_DB) \
	  --work $(MEASURE_BUILD)/channels --csv $(MEASURE_BUILD)/channel_width.csv --note "$(MEASURE_NOTE)"

.PHONY: measure-taps
MEASURE_STEPS += measure-taps

# H-tree tap report and wiring. First the last lane's clock pin behind a delay cell, which must break
# the tap spread, then a copy of the top with the trunk and tap runs on Metal4, where all five nets
# must fail the layer check.
measure-taps: $(MEASURE_TOP_NETLIST) $(MEASURE_TOP_DB) \
  $(call stamp,$(MEASURE_SCRIPTS) tests/cases/measure_lane_clock_delayed.py tests/cases/measure_htree_on_metal4.tcl)
	mkdir -p $(MEASURE_CASES)
	$(PYTHON) tests/cases/measure_lane_clock_delayed.py $< $(MEASURE_CASES)/tap_clock_delayed.v
	! $(PYTHON) scripts/measure/tap_report.py --top bbfb_top \
	  --netlist $(MEASURE_LANE_NETLIST) $(MEASURE_CASES)/tap_clock_delayed.v --no-top-parasitics \
	  --block bbfb_lane $(MEASURE_LANE_PARASITICS) --corners slow --sdc $(MEASURE_TOP_SDC) \
	  --work $(MEASURE_CASES)/tap_clock_delayed --report $(MEASURE_CASES)/tap_clock_delayed.rpt \
	  --csv $(MEASURE_CASES)/tap_clock_delayed.csv > $(MEASURE_CASES)/tap_clock_delayed.result
	grep -E "^tap_arrival_spread_slow_ps .* FAIL$$" $(MEASURE_CASES)/tap_clock_delayed.result
	PLACED=$(MEASURE_TOP_DB) CASE=$(MEASURE_CASES)/htree_on_metal4.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_htree_on_metal4.tcl > $(MEASURE_CASES)/htree_on_metal4.log
	! $(PYTHON) scripts/measure/htree_wiring.py --database $(MEASURE_CASES)/htree_on_metal4.odb \
	  --work $(MEASURE_CASES)/htree_on_metal4 --report $(MEASURE_CASES)/htree_on_metal4.rpt \
	  --csv $(MEASURE_CASES)/htree_on_metal4.csv > $(MEASURE_CASES)/htree_on_metal4.result
	test "$$(grep -cE '^clk_htree_(trunk_[123]|tap_west|tap_east)_off_layer_shapes .* FAIL$$' \
	  $(MEASURE_CASES)/htree_on_metal4.result)" -eq 5
	$(PYTHON) scripts/measure/tap_report.py $(MEASURE_FLAT) $(MEASURE_TOP_PARASITICS) --database $(MEASURE_TOP_DB) \
	  --work $(MEASURE_BUILD)/tap_arrival --report $(MEASURE_BUILD)/tap_arrival.rpt \
	  --csv $(MEASURE_BUILD)/tap_arrival.csv --note "$(MEASURE_NOTE)"

.PHONY: measure-port-groups
MEASURE_STEPS += measure-port-groups

# worst slack of every lane port group; one bit of the first sum hop behind 24 delay cells first,
# which must miss setup on that hop
measure-port-groups: $(MEASURE_TOP_NETLIST) $(call stamp,$(MEASURE_SCRIPTS) tests/cases/measure_hop_delayed.py)
	mkdir -p $(MEASURE_CASES)
	$(PYTHON) tests/cases/measure_hop_delayed.py $< $(MEASURE_CASES)/hop_delayed.v
	! $(PYTHON) scripts/measure/port_groups.py --top bbfb_top \
	  --netlist $(MEASURE_LANE_NETLIST) $(MEASURE_CASES)/hop_delayed.v --no-top-parasitics \
	  --block bbfb_lane $(MEASURE_LANE_PARASITICS) --corners slow --sdc $(MEASURE_TOP_SDC) \
	  --work $(MEASURE_CASES)/hop_delayed --csv $(MEASURE_CASES)/hop_delayed.csv > $(MEASURE_CASES)/hop_delayed.result
	grep -E "^sum_hop_g_lane\[0\]\.u_lane->g_lane\[1\]\.u_lane_slow_setup_ns .* FAIL$$" $(MEASURE_CASES)/hop_delayed.result
	$(PYTHON) scripts/measure/port_groups.py $(MEASURE_FLAT) $(MEASURE_TOP_PARASITICS) \
	  --def $(MEASURE_TOP_RUN)/layout/final.def --work $(MEASURE_BUILD)/port_groups \
	  --csv $(MEASURE_BUILD)/port_groups.csv --note "$(MEASURE_NOTE)"
