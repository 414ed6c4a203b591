--- a/model/fit.py
+++ b/model/fit.py
@@ -28,19 +28,45 @@
     return ((shift & 31) << 12) | (mantissa & 0xFFF)
 
 
-def log_magnitude(i, q):
-    absolute_i = np.abs(i)
-    absolute_q = np.abs(q)
-    larger = np.maximum(absolute_i, absolute_q)
-    smaller = np.minimum(absolute_i, absolute_q)
-    magnitude = larger + (smaller >> 2) + (smaller >> 3)
+# log correction c(f) of the fraction, from log_table.correction_table()
+CORRECTION = np.array([
+     0,  1,  1,  2,  2,  2,  3,  3,  4,  4,  4,  5,  5,  6,  6,  6,
+     7,  7,  7,  8,  8,  8,  9,  9,  9, 10, 10, 10, 11, 11, 11, 11,
+    12, 12, 12, 13, 13, 13, 13, 14, 14, 14, 14, 15, 15, 15, 15, 16,
+    15, 16, 16, 16, 17, 17, 17, 17, 17, 18, 18, 18, 19, 18, 18, 18,
+    19, 19, 19, 19, 19, 19, 20, 20, 20, 20, 20, 20, 20, 20, 21, 21,
+    21, 21, 21, 21, 21, 22, 21, 21, 21, 22, 21, 21, 22, 21, 22, 22,
+    22, 22, 22, 22, 22, 22, 22, 22, 22, 22, 23, 23, 22, 23, 22, 22,
+    22, 22, 23, 22, 22, 22, 22, 22, 23, 22, 22, 22, 22, 22, 22, 22,
+    22, 22, 22, 22, 22, 22, 22, 22, 22, 22, 21, 21, 21, 21, 21, 21,
+    21, 21, 21, 21, 21, 21, 21, 20, 20, 20, 20, 20, 20, 20, 20, 20,
+    20, 19, 19, 19, 19, 19, 19, 19, 19, 18, 18, 18, 18, 18, 18, 18,
+    18, 17, 17, 16, 17, 16, 17, 16, 16, 16, 16, 16, 16, 15, 15, 15,
+    15, 15, 15, 14, 14, 14, 14, 14, 13, 13, 13, 12, 13, 12, 12, 12,
+    12, 12, 11, 11, 11, 11, 10, 10, 10, 10,  9, 10,  9,  9,  9,  9,
+     8,  8,  8,  8,  7,  7,  7,  7,  7,  6,  6,  5,  5,  5,  4,  4,
+     5,  4,  3,  4,  3,  3,  3,  3,  2,  1,  2,  2,  1,  1,  1,  1,
+])
+
+
+def log_of_magnitude(magnitude, correction=CORRECTION):
+    magnitude = np.asarray(magnitude, np.int64)
     position = np.zeros_like(magnitude)
     for bit in range(1, 17):
         position += magnitude >= (1 << bit)
     fraction = np.where(position >= 8,
                         magnitude >> np.maximum(position - 8, 0),
                         magnitude << np.maximum(8 - position, 0)) & 0xFF
-    return np.where(magnitude == 0, 0, position * 256 + fraction)
+    return np.where(magnitude == 0, 0, position * 256 + fraction + correction[fraction])
+
+
+def log_magnitude(i, q):
+    absolute_i = np.abs(i)
+    absolute_q = np.abs(q)
+    larger = np.maximum(absolute_i, absolute_q)
+    smaller = np.minimum(absolute_i, absolute_q)
+    magnitude = larger + (smaller >> 2) + (smaller >> 3)
+    return log_of_magnitude(magnitude)
 
 
 def log_byte(m):
--- a/model/log_table.py
+++ b/model/log_table.py
@@ -0,0 +1,93 @@
+import numpy as np
+
+import fit
+
+FRACTIONS = np.arange(256)
+LARGEST_MAGNITUDE = 45056
+SPANS = ((1, 8), (1, 4), (1, 2), (1, 1))
+SAMPLES = 256
+STARTS_PER_OCTAVE = 256
+
+# bound on |m - 256 log2(mag)| while entries are chosen, a quarter LSB inside target 1
+CHOICE_LIMIT = 1.75
+
+
+def ideal():
+    return 256 * np.log2(1 + FRACTIONS / 256) - FRACTIONS
+
+
+def stretches(span, offset=0.0):
+    starts = np.exp2(8 + (np.arange(8 * STARTS_PER_OCTAVE) + offset) / STARTS_PER_OCTAVE)
+    growth = np.exp2(span * np.arange(SAMPLES) / (SAMPLES - 1))
+    return np.floor(starts[:, None] * growth[None, :]).astype(np.int64)
+
+
+def slopes(values):
+    weight = np.arange(SAMPLES) - (SAMPLES - 1) / 2
+    return values @ weight / (weight @ weight)
+
+
+def rate_errors(magnitudes, log):
+    return slopes(log) / slopes(256 * np.log2(magnitudes)) - 1
+
+
+def split(magnitudes):
+    plain = fit.log_of_magnitude(magnitudes, np.zeros(256, np.int64))
+    return plain, plain & 0xFF
+
+
+def ordered(table):
+    return (np.diff(table) >= -1).all() and table[255] <= table[0] + 1
+
+
+def correction_table():
+    # rate error of every stretch is linear in the table
+    base = []
+    matrix = []
+    for numerator, denominator in SPANS:
+        magnitudes = stretches(numerator / denominator)
+        plain, fraction = split(magnitudes)
+        reference = slopes(256 * np.log2(magnitudes))
+        base.append(slopes(plain) / reference - 1)
+        weight = np.arange(SAMPLES) - (SAMPLES - 1) / 2
+        weight = weight / (weight @ weight)
+        rows = np.repeat(np.arange(len(magnitudes)), SAMPLES)
+        block = np.zeros((len(magnitudes), 256))
+        np.add.at(block, (rows, fraction.ravel()), np.tile(weight, len(magnitudes)))
+        matrix.append(block / reference[:, None])
+    base = np.concatenate(base)
+    matrix = np.concatenate(matrix)
+
+    # error bounds per entry from every mag up to the largest
+    magnitudes = np.arange(1, LARGEST_MAGNITUDE + 1)
+    plain, fraction = split(magnitudes)
+    error = plain - 256 * np.log2(magnitudes)
+    low = np.full(256, np.inf)
+    high = np.full(256, -np.inf)
+    np.minimum.at(low, fraction, error)
+    np.maximum.at(high, fraction, error)
+
+    # nearest of ideal + 1/4, then single-step descent on the largest rate error; entry 0 stays 0
+    # so that mag 0 and mag 1 both give m = 0
+    table = np.floor(ideal() + 0.75).astype(np.int64)
+    rates = base + matrix @ table
+    worst = np.abs(rates).max()
+    improved = True
+    while improved:
+        improved = False
+        for entry in range(1, 256):
+            for step in (1, -1):
+                table[entry] += step
+                allowed = (0 <= table[entry] < 32
+                           and table[entry] + low[entry] >= -CHOICE_LIMIT
+                           and table[entry] + high[entry] <= CHOICE_LIMIT
+                           and ordered(table))
+                if allowed:
+                    trial = rates + step * matrix[:, entry]
+                    if np.abs(trial).max() < worst:
+                        rates = trial
+                        worst = np.abs(trial).max()
+                        improved = True
+                        break
+                table[entry] -= step
+    return table
--- a/model/log_magnitude_check.py
+++ b/model/log_magnitude_check.py
@@ -0,0 +1,89 @@
+import argparse
+import sys
+
+import numpy as np
+
+import fit
+import log_table
+
+ABSOLUTE_LIMIT = 2.0
+RATE_LIMIT = 0.02
+DENSE_SPANS = ((1, 8), (3, 16), (1, 4), (3, 8), (1, 2), (3, 4), (1, 1))
+DENSE_STEPS = 128
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--table", help="text file of 256 entries in place of the model's table")
+    args = parser.parse_args()
+
+    table = fit.CORRECTION
+    if args.table:
+        table = np.array([int(word) for word in open(args.table).read().split()], np.int64)
+    failures = []
+    if len(table) != 256 or table.min() < 0 or table.max() > 31:
+        print("LOG MAGNITUDE FAIL: the table needs 256 entries from 0 to 31")
+        return 1
+    if not (table == log_table.correction_table()).all():
+        failures.append("the table differs from correction_table()")
+
+    # target 1, every mag
+    magnitudes = np.arange(1, log_table.LARGEST_MAGNITUDE + 1)
+    log = fit.log_of_magnitude(magnitudes, table)
+    error = log - 256 * np.log2(magnitudes)
+    low = error.argmin()
+    high = error.argmax()
+    print("target 1: m - 256 log2(mag) from %+.3f (mag %d) to %+.3f (mag %d) LSB, limit %.0f"
+          % (error[low], magnitudes[low], error[high], magnitudes[high], ABSOLUTE_LIMIT))
+    if np.abs(error).max() > ABSOLUTE_LIMIT:
+        failures.append("m - 256 log2(mag) reaches %+.3f LSB" % error[np.abs(error).argmax()])
+
+    # order and range up to the largest mag
+    log = fit.log_of_magnitude(np.arange(log_table.LARGEST_MAGNITUDE + 1), table)
+    print("largest m %d, largest capture byte %d" % (log.max(), fit.log_byte(log).max()))
+    if (np.diff(log) < 0).any():
+        failures.append("m falls at mag %d" % (np.argmax(np.diff(log) < 0) + 1))
+    if log.max() >= 4096:
+        failures.append("m reaches %d, beyond 12 bits" % log.max())
+
+    # target 2, every stretch of the sweep
+    for numerator, denominator in log_table.SPANS:
+        magnitudes = log_table.stretches(numerator / denominator)
+        rates = log_table.rate_errors(magnitudes, fit.log_of_magnitude(magnitudes, table))
+        low = rates.argmin()
+        high = rates.argmax()
+        octave = "%d/%d octave" % (numerator, denominator) if denominator > 1 else "1 octave"
+        print("target 2: rate error over %s from %+.2f%% (start %d) to %+.2f%% (start %d), limit %.0f%%"
+              % (octave, 100 * rates[low], magnitudes[low, 0], 100 * rates[high], magnitudes[high, 0],
+                 100 * RATE_LIMIT))
+        if np.abs(rates).max() > RATE_LIMIT:
+            failures.append("rate error over %s reaches %+.2f%%" % (octave, 100 * rates[np.abs(rates).argmax()]))
+
+    # target 2 between the start points that the table was chosen on: every 1/32,768 octave, over
+    # those spans and the ones between them
+    for numerator, denominator in DENSE_SPANS:
+        low = (np.inf, 0)
+        high = (-np.inf, 0)
+        for step in range(DENSE_STEPS):
+            magnitudes = log_table.stretches(numerator / denominator, step / DENSE_STEPS)
+            rates = log_table.rate_errors(magnitudes, fit.log_of_magnitude(magnitudes, table))
+            low = min(low, (rates.min(), magnitudes[rates.argmin(), 0]))
+            high = max(high, (rates.max(), magnitudes[rates.argmax(), 0]))
+        octave = "%d/%d octave" % (numerator, denominator) if denominator > 1 else "1 octave"
+        print("target 2, dense sweep: rate error over %s from %+.2f%% (start %d) to %+.2f%% (start %d), "
+              "limit %.0f%%" % (octave, 100 * low[0], low[1], 100 * high[0], high[1], 100 * RATE_LIMIT))
+        worst = low[0] if -low[0] > high[0] else high[0]
+        if abs(worst) > RATE_LIMIT:
+            failures.append("rate error over %s between the start points reaches %+.2f%%"
+                            % (octave, 100 * worst))
+
+    for failure in failures:
+        print("LOG MAGNITUDE FAIL: " + failure)
+    if failures:
+        return 1
+    print("LOG MAGNITUDE PASS")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tests/cases/log_correction_entry_off.txt
+++ b/tests/cases/log_correction_entry_off.txt
@@ -0,0 +1,16 @@
+0 1 1 2 2 2 3 3 4 4 4 5 5 6 6 6
+7 7 7 8 8 8 9 9 9 10 10 10 11 11 11 11
+12 12 12 13 13 13 13 14 14 14 14 15 15 15 15 16
+15 16 16 16 17 17 17 17 17 18 18 18 19 18 18 18
+19 19 19 19 19 19 20 20 20 20 20 20 20 20 21 21
+21 21 21 21 21 22 21 21 21 22 21 21 22 21 22 22
+22 22 22 22 22 22 22 22 22 22 23 23 22 23 22 22
+22 25 23 22 22 22 22 22 23 22 22 22 22 22 22 22
+22 22 22 22 22 22 22 22 22 22 21 21 21 21 21 21
+21 21 21 21 21 21 21 20 20 20 20 20 20 20 20 20
+20 19 19 19 19 19 19 19 19 18 18 18 18 18 18 18
+18 17 17 16 17 16 17 16 16 16 16 16 16 15 15 15
+15 15 15 14 14 14 14 14 13 13 13 12 13 12 12 12
+12 12 11 11 11 11 10 10 10 10 9 10 9 9 9 9
+8 8 8 8 7 7 7 7 7 6 6 5 5 5 4 4
+5 4 3 4 3 3 3 3 2 1 2 2 1 1 1 1
--- a/tests/cases/log_correction_rounded.txt
+++ b/tests/cases/log_correction_rounded.txt
@@ -0,0 +1,16 @@
+0 0 1 1 2 2 3 3 3 4 4 5 5 5 6 6
+6 7 7 7 8 8 8 9 9 9 10 10 10 11 11 11
+12 12 12 12 13 13 13 13 14 14 14 14 15 15 15 15
+15 16 16 16 16 16 17 17 17 17 17 18 18 18 18 18
+18 19 19 19 19 19 19 19 20 20 20 20 20 20 20 20
+20 21 21 21 21 21 21 21 21 21 21 21 21 21 22 22
+22 22 22 22 22 22 22 22 22 22 22 22 22 22 22 22
+22 22 22 22 22 22 22 22 22 22 22 22 22 22 22 22
+22 22 22 22 22 22 21 21 21 21 21 21 21 21 21 21
+21 21 21 21 21 20 20 20 20 20 20 20 20 20 20 19
+19 19 19 19 19 19 19 18 18 18 18 18 18 18 18 17
+17 17 17 17 17 17 16 16 16 16 16 16 15 15 15 15
+15 15 14 14 14 14 14 13 13 13 13 13 12 12 12 12
+12 11 11 11 11 11 10 10 10 10 10 9 9 9 9 8
+8 8 8 7 7 7 7 7 6 6 6 6 5 5 5 5
+4 4 4 4 3 3 3 2 2 2 2 1 1 1 1 0
