diff -ruN a/tb/bbfb_tb.sv b/tb/bbfb_tb.sv
--- a/tb/bbfb_tb.sv
+++ b/tb/bbfb_tb.sv
@@ -12,6 +12,8 @@
   localparam int SLACK = 32;
   localparam int ADDRESS_WAIT_LIMIT = 64;
   localparam int WRITE_RESPONSE_LIMIT = 64;
+  localparam int MAX_RATES = 64;
+  localparam logic [15:0] READOUT_WINDOW = 16'h4000;
 
   localparam logic [3:0] KIND_WRITE = 4'd1;
   localparam logic [3:0] KIND_READ = 4'd2;
@@ -201,6 +203,12 @@
   int          settled_error;
   int          settled_steps;
 
+  // grow-damp run: reference rates (LSB 2^-32 log2 units per turn) and the fit slopes read
+  logic [47:0] rates [MAX_RATES];
+  int          rate_count;
+  logic [15:0] rate_slope [MAX_RATES];
+  bit          rate_read [MAX_RATES];
+
   // drive run
   logic [15:0] turn_drive;
   bit          turn_drive_valid;
@@ -296,6 +304,30 @@
     while (operation_count < MAX_OPERATIONS && operations[operation_count][127:124] != KIND_END) begin
       operation_count++;
     end
+
+    if (test_name == "grow_damp") begin
+      load_rates();
+    end
+  endtask
+
+  // one line per selected bunch: bunch[47:32], exact rate[31:0]
+  task automatic load_rates();
+    int handle;
+
+    handle = $fopen({folder, "rate.hex"}, "r");
+    if (handle == 0) begin
+      fatal({"case file missing: ", folder, "rate.hex (tests/cases/grow_damp.py writes it)"});
+      return;
+    end
+    $fclose(handle);
+    $readmemh({folder, "rate.hex"}, rates);
+    rate_count = 0;
+    while (rate_count < MAX_RATES && rates[rate_count][47:32] != 16'hffff) begin
+      rate_count++;
+    end
+    if (rate_count == 0) begin
+      fatal("rate.hex holds no reference rate");
+    end
   endtask
 
   task automatic clear_state();
@@ -346,6 +378,12 @@
     readout_okay_even = 0;
     readout_okay_odd = 0;
     readout_timeouts = 0;
+    rate_count = 0;
+    for (int index = 0; index < MAX_RATES; index++) begin
+      rates[index] = '1;
+      rate_slope[index] = 16'd0;
+      rate_read[index] = 0;
+    end
     turn_drive = 16'd0;
     turn_drive_valid = 0;
     drive_values = 0;
@@ -516,6 +554,16 @@
     probe_valid = 1;
   endtask
 
+  // the fit word of bunch k is at READOUT_WINDOW + 8 k, with b in bits 31:16
+  task automatic take_slope(logic [15:0] address, logic [31:0] data);
+    for (int index = 0; index < rate_count; index++) begin
+      if (address == READOUT_WINDOW + {rates[index][44:32], 3'd0}) begin
+        rate_slope[index] = data[31:16];
+        rate_read[index] = 1;
+      end
+    end
+  endtask
+
   task automatic complete_read();
     logic [31:0] got;
     bit          data_good;
@@ -550,6 +598,9 @@
     if (operation_flags[3:2] != 2'd0) begin
       take_probe(operation_flags[3:2], seen_rdata);
     end
+    if (test_name == "grow_damp" && seen_rresp == 2'b00) begin
+      take_slope(operation_address, seen_rdata);
+    end
 
     // a readout takes one turn unless a reset or realignment intervenes, else it times out at 512 cycles
     if (is_readout(operation_address)) begin
@@ -872,6 +923,40 @@
     end
   endtask
 
+  // lane fit against the exact least squares of the floating-point log2, worst bunch
+  task automatic report_growth_rate();
+    real exact;
+    real error;
+    real worst;
+    bit  missing;
+
+    // a bunch that cannot be compared gives the figure 999
+    worst = 0.0;
+    missing = rate_count == 0;
+    for (int index = 0; index < rate_count; index++) begin
+      if (!rate_read[index]) begin
+        fail("grow-damp fit word not read");
+        $display("ERROR grow_damp: the fit word of bunch %0d was not read", rates[index][47:32]);
+        missing = 1;
+        continue;
+      end
+      exact = real'(signed'(rates[index][31:0])) / 4096.0;
+      if (exact == 0.0) begin
+        fail("grow-damp reference rate is 0");
+        $display("ERROR grow_damp: rate.hex gives bunch %0d a rate of 0", rates[index][47:32]);
+        missing = 1;
+        continue;
+      end
+      error = 100.0 * (real'(signed'(rate_slope[index])) - exact) / exact;
+      $display("run grow_damp: bunch %0d fit b %0d, exact %.1f (LSB 2^-20 log2 units per turn), error %.2f%%",
+               rates[index][47:32], signed'(rate_slope[index]), exact, error);
+      if ((error < 0.0 ? -error : error) > (worst < 0.0 ? -worst : worst)) begin
+        worst = error;
+      end
+    end
+    $display("FIGURE growth_rate_error_pct %.2f", missing ? 999.0 : worst);
+  endtask
+
   // figures and verdict
   task automatic finish_run();
     bit [LATENCY_SPAN:1] candidate;
@@ -1015,6 +1100,9 @@
       fail("drive run shows no drive change");
       $display("ERROR drive run saw %0d distinct drive values at turn starts, at least 2 needed", drive_values);
     end
+    if (test_name == "grow_damp") begin
+      report_growth_rate();
+    end
 
     $display("run %s: %0d cycles, %0d kick cycles compared, %0d kick mismatches, %0d xbus mismatches",
              test_name, cycle, compared_cycles, kick_mismatches, xbus_mismatches);
diff -ruN a/tests/cases/grow_damp.py b/tests/cases/grow_damp.py
--- a/tests/cases/grow_damp.py
+++ b/tests/cases/grow_damp.py
@@ -1,7 +1,12 @@
+import argparse
 import copy
+import pathlib
+import sys
 
 import numpy as np
 
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
+
 import bbfb_model as model
 import fit
 import mode_study
@@ -21,6 +26,10 @@
 NOISE_SEED = 0x2B5C11E7
 CYCLES = 152000
 
+# reference rates in log2 units per turn, LSB 2^-32
+RATE_FILE = "rate.hex"
+RATE_LSB = 2.0 ** -32
+
 
 class Schedule(model.Model):
     """The model's sequencer alone: the coefficient set of every lane turn, whatever the samples."""
@@ -134,3 +143,43 @@
 
     beam(case)
     return case
+
+
+def reference_rates(case, result):
+    """Least-squares slope of the floating-point log2 of the magnitude of I and Q over the turns of
+    the lane fit (GROW), for every selected bunch."""
+    turns = np.arange(case.grow, case.damp)
+    rates = []
+    for bunch in BUNCHES:
+        cycles = case.first_marker + TURN * turns + bunch // 4
+        i = result.sample_i[cycles, bunch % 4]
+        q = result.sample_q[cycles, bunch % 4]
+        log = np.log2(np.maximum(np.hypot(i, q), 1.0))
+        matrix = np.stack([np.ones(len(turns)), np.arange(len(turns), dtype=float)], axis=1)
+        (_, slope), *_ = np.linalg.lstsq(matrix, log, rcond=None)
+        rates.append(float(slope))
+    return rates
+
+
+def rate_lines(case, result):
+    lines = []
+    for bunch, rate in zip(BUNCHES, reference_rates(case, result)):
+        lines.append("%04x%08x" % (bunch, int(round(rate / RATE_LSB)) & 0xFFFFFFFF))
+    return lines
+
+
+# make cases writes the vectors alone; this also writes the bench's reference rates beside them
+def main():
+    import cases
+
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", default="build/cases")
+    arguments = parser.parse_args()
+    case, result = cases.generate(pathlib.Path(__file__).resolve(), pathlib.Path(arguments.out))
+    folder = pathlib.Path(arguments.out) / case.name
+    (folder / RATE_FILE).write_text("\n".join(rate_lines(case, result)) + "\n")
+    print("%-12s %d reference rates in %s" % (case.name, len(BUNCHES), folder / RATE_FILE))
+
+
+if __name__ == "__main__":
+    sys.exit(main())
