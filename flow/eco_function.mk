ECO_FUNCTION = $(ECO_BUILD)/function
ECO_LOG_CHECK = OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 $(PYTHON) $(ECO_REPO)/model/log_magnitude_check.py
ECO_LOG_BENCH = verilator --binary --timing -Wno-fatal -j 4 --top-module bbfb_log_magnitude_tb

.PHONY: eco-model-check eco-unit

# targets 1 and 2 of the log magnitude on the patched model, target 2 on the table's start points and
# on the dense sweep between them; the rounded table must fail the rate target alone, in both sweeps,
# and the table with one entry off by 3 the error target, before the model's own table
eco-model-check: eco-copy
	mkdir -p $(ECO_FUNCTION)
	! $(ECO_LOG_CHECK) --table $(ECO_REPO)/tests/cases/log_correction_rounded.txt > $(ECO_FUNCTION)/log_correction_rounded.result
	grep "LOG MAGNITUDE FAIL: rate error over 1/8 octave reaches -2.18%" $(ECO_FUNCTION)/log_correction_rounded.result
	grep "LOG MAGNITUDE FAIL: rate error over 1/8 octave between the start points reaches -2.35%" \
	  $(ECO_FUNCTION)/log_correction_rounded.result
	! grep "LOG MAGNITUDE FAIL: m - 256 log2(mag)" $(ECO_FUNCTION)/log_correction_rounded.result
	! $(ECO_LOG_CHECK) --table $(ECO_REPO)/tests/cases/log_correction_entry_off.txt > $(ECO_FUNCTION)/log_correction_entry_off.result
	grep "LOG MAGNITUDE FAIL: m - 256 log2(mag) reaches +2.966 LSB" $(ECO_FUNCTION)/log_correction_entry_off.result
	set -o pipefail; $(ECO_LOG_CHECK) | tee $(ECO_FUNCTION)/log_magnitude_check.result

# the log magnitude module over every reachable mag against the patched model's vectors; the
# release module must fail first
eco-unit: eco-copy
	mkdir -p $(ECO_FUNCTION)
	$(PYTHON) $(ECO_REPO)/model/log_vectors.py --out $(ECO_FUNCTION)/vectors
	$(ECO_LOG_BENCH) -Mdir $(ECO_FUNCTION)/release_bench $(ECO_REPO)/tb/bbfb_log_magnitude_tb.sv \
	  rtl/lane/bbfb_log_magnitude.sv > $(ECO_FUNCTION)/release_bench.build.log 2>&1
	$(ECO_FUNCTION)/release_bench/Vbbfb_log_magnitude_tb +vectors=$(ECO_FUNCTION)/vectors/log_magnitude.hex > $(ECO_FUNCTION)/release_bench.log
	@# quiet, because the faults of bbfb_lane_eco look for the failure line in the output
	@grep -q "LOG MAGNITUDE BENCH FAIL: [0-9]* mismatches in 45056 vectors" $(ECO_FUNCTION)/release_bench.log
	$(ECO_LOG_BENCH) -Mdir $(ECO_FUNCTION)/bench $(ECO_REPO)/tb/bbfb_log_magnitude_tb.sv \
	  $(ECO_REPO)/rtl/lane/bbfb_log_magnitude.sv > $(ECO_FUNCTION)/bench.build.log 2>&1
	set -o pipefail; $(ECO_FUNCTION)/bench/Vbbfb_log_magnitude_tb +vectors=$(ECO_FUNCTION)/vectors/log_magnitude.hex | tee $(ECO_FUNCTION)/bench.log
	grep -q "^LOG MAGNITUDE BENCH PASS: 45056 vectors$$" $(ECO_FUNCTION)/bench.log
