--- a/model/bbfb_model.py
+++ b/model/bbfb_model.py
@@ -250,6 +250,7 @@
         self.fit_in_damp2 = 0
         self.fit_aborted = False
         self.fit_valid = False
+        self.fit_valid_from = t
         self.fit_turn = 0
         self.previous_tick = t
         self.capture_running = False
@@ -470,6 +471,7 @@
             self.fit_aborted = True
         elif fit_update and not next_update and not abort:
             self.fit_valid = True
+            self.fit_valid_from = t - timing.FIT_VALID_WARM_FROM
         self.state = state
         self.remaining = remaining
         self.fit_turn = next_turn
@@ -629,9 +631,20 @@
                 self.lanes.coefficients[coefficient_set, tap] = signed(value, 16)
         self.coefficient_writes = waiting
 
+    def fit_valid_at(self, probe):
+        # a warm-up after the end of the fit zeroes the fit words and clears fit_valid
+        if not self.fit_valid:
+            return False
+        return not self.warm[self.fit_valid_from:max(probe + 1, 0)].any()
+
     def status(self, c):
-        value = self.state | (self.fit_valid << 2) | (self.fit_aborted << 3) | (self.capture_done << 4)
+        read_cycle = self.handshake_edge(c) + timing.REGISTER_READ_CYCLE
+        fit_probe = read_cycle - timing.FIT_VALID_WARM_CYCLES
+        fit_valid = self.fit_valid_at(fit_probe)
+        value = self.state | (fit_valid << 2) | (self.fit_aborted << 3) | (self.capture_done << 4)
         mask = MASK32
+        if self.fit_valid_at(fit_probe - 2) != self.fit_valid_at(fit_probe + 2):
+            mask &= ~0x4
         probe = c - 3
         warm = 1 if probe < 0 or self.in_reset[probe] or self.warm[probe] else 0
         window = slice(max(c - 12, 0), min(c + 4, self.cycles))
--- a/model/timing.py
+++ b/model/timing.py
@@ -46,6 +46,15 @@
 WARM_SEEN_BEFORE = 7
 WARM_SEEN_AFTER = 3
 
+# STATUS.fit_valid set by the tick of sample t is cleared by the warm flag of any sample from t - 2
+# on: a warm sample t is in L2 in cycle t + 3, the sequencer registers the lanes' warmup, and
+# fit_valid reads 0 from cycle t + 5
+FIT_VALID_WARM_FROM = 2
+FIT_VALID_WARM_CYCLES = 5
+
+# a register read whose AR handshake is at edge e returns the registers as they are in cycle e + 1
+REGISTER_READ_CYCLE = 1
+
 # a readout read issued in cycle c is answered by a pass of sample t >= c - 16, and a pass
 # with t < c + 16 may also be missed (then the next pass answers)
 READOUT_UNCERTAIN_CYCLES = 16
