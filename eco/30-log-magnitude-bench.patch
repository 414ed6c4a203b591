--- a/model/log_vectors.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/log_vectors.py	2026-12-24 06:19:39.188201229 +0000
@@ -0,0 +1,59 @@
+import argparse
+import os
+
+import numpy as np
+
+import fit
+import log_table
+
+FULL_SCALE = 32768
+
+
+def share(smaller):
+    return (smaller >> 2) + (smaller >> 3)
+
+
+def pairs(magnitudes):
+    # the smaller value lies between the least that keeps larger within full scale and the most
+    # that keeps it at or below larger; a mag with no such value is not reachable
+    smaller = np.arange(FULL_SCALE + 1)
+    least = np.searchsorted(share(smaller), magnitudes - FULL_SCALE)
+    most = np.searchsorted(smaller + share(smaller), magnitudes, side="right") - 1
+    reachable = most >= least
+    index = np.arange(len(magnitudes))
+    smaller = least + (index * 2654435761 >> 7) % np.maximum(most - least + 1, 1)
+    larger = magnitudes - share(smaller)
+
+    # signs and order from the index; abs 32768 exists only as -32768
+    signs = (index * 40503 >> 5) & 7
+    first = np.where((larger == FULL_SCALE) | (signs & 1 == 1), -larger, larger)
+    second = np.where((smaller == FULL_SCALE) | (signs & 2 == 2), -smaller, smaller)
+    swap = signs & 4 == 4
+    i = np.where(swap, second, first)
+    q = np.where(swap, first, second)
+    return i[reachable], q[reachable], magnitudes[~reachable]
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", required=True)
+    args = parser.parse_args()
+
+    magnitudes = np.arange(log_table.LARGEST_MAGNITUDE + 1)
+    i, q, unreachable = pairs(magnitudes)
+    log = fit.log_magnitude(i, q)
+    reached = np.maximum(np.abs(i), np.abs(q)) + share(np.minimum(np.abs(i), np.abs(q)))
+    assert (reached == np.setdiff1d(magnitudes, unreachable)).all()
+    assert (np.abs(i) <= FULL_SCALE).all() and (np.abs(q) <= FULL_SCALE).all()
+
+    # {demod_i, demod_q, log_magnitude, log_byte}, 52 bits a line
+    os.makedirs(args.out, exist_ok=True)
+    with open(os.path.join(args.out, "log_magnitude.hex"), "w") as vectors:
+        for first, second, value in zip(i, q, log):
+            vectors.write("%04x%04x%03x%02x\n" % (first & 0xFFFF, second & 0xFFFF, value, fit.log_byte(value)))
+    print("%d vectors, every mag from 0 to %d but %s, which no I and Q reach"
+          % (len(i), magnitudes[-1], ", ".join(str(value) for value in unreachable)))
+
+
+if __name__ == "__main__":
+    main()
--- a/tb/bbfb_log_magnitude_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/bbfb_log_magnitude_tb.sv	2026-12-24 06:20:10.242151322 +0000
@@ -0,0 +1,95 @@
+`timescale 1ns/1ps
+
+module bbfb_log_magnitude_tb;
+
+  localparam real PERIOD_NS = 8.4;
+  localparam int VECTOR_LIMIT = 65536;
+  localparam int BYTE_LATENCY = 2;
+  localparam int LOG_LATENCY = 3;
+  localparam int SHOWN = 8;
+
+  logic        clk = 1'b0;
+  logic [15:0] demod_i = '0;
+  logic [15:0] demod_q = '0;
+  logic [11:0] log_magnitude;
+  logic [7:0]  log_byte;
+
+  // {demod_i, demod_q, log_magnitude, log_byte} from the reference model
+  logic [51:0] vectors [VECTOR_LIMIT];
+  string       path;
+  int          count;
+  int          failures;
+
+  bbfb_log_magnitude dut (
+    .clk           (clk),
+    .demod_i       (demod_i),
+    .demod_q       (demod_q),
+    .log_magnitude (log_magnitude),
+    .log_byte      (log_byte)
+  );
+
+  always #(PERIOD_NS / 2) clk = ~clk;
+
+  task automatic report(string name, int index, int seen, int expected);
+    failures++;
+    if (failures <= SHOWN) begin
+      $display("mismatch %s: I %0d Q %0d gave %0d, expected %0d", name,
+               $signed(vectors[index][51:36]), $signed(vectors[index][35:20]), seen, expected);
+    end
+  endtask
+
+  initial begin
+    if (!$value$plusargs("vectors=%s", path)) begin
+      $display("LOG MAGNITUDE BENCH FAIL: no +vectors=FILE");
+      $finish;
+    end
+    foreach (vectors[index]) begin
+      vectors[index] = '1;
+    end
+    $readmemh(path, vectors);
+    count = 0;
+    while (count < VECTOR_LIMIT && vectors[count] != '1) begin
+      count++;
+    end
+    if (count == 0) begin
+      $display("LOG MAGNITUDE BENCH FAIL: no vectors in %s", path);
+      $finish;
+    end
+
+    // one pair a cycle; log_byte follows the L6 register, log_magnitude the L7 register
+    failures = 0;
+    for (int cycle = 0; cycle < count + LOG_LATENCY; cycle++) begin
+      if (cycle < count) begin
+        demod_i = vectors[cycle][51:36];
+        demod_q = vectors[cycle][35:20];
+      end
+      @(posedge clk);
+      #1;
+      if (cycle >= BYTE_LATENCY && cycle - BYTE_LATENCY < count) begin
+        if (log_byte != vectors[cycle - BYTE_LATENCY][7:0]) begin
+          report("log_byte", cycle - BYTE_LATENCY, int'(log_byte), int'(vectors[cycle - BYTE_LATENCY][7:0]));
+        end
+      end
+      if (cycle >= LOG_LATENCY) begin
+        if (log_magnitude != vectors[cycle - LOG_LATENCY][19:8]) begin
+          report("log_magnitude", cycle - LOG_LATENCY, int'(log_magnitude), int'(vectors[cycle - LOG_LATENCY][19:8]));
+        end
+      end
+    end
+
+    if (failures == 0) begin
+      $display("LOG MAGNITUDE BENCH PASS: %0d vectors", count);
+    end else begin
+      $display("LOG MAGNITUDE BENCH FAIL: %0d mismatches in %0d vectors", failures, count);
+    end
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #(PERIOD_NS * (VECTOR_LIMIT + 100));
+    $display("LOG MAGNITUDE BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
