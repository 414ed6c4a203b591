--- a/tests/cases/fit.py
+++ b/tests/cases/fit.py
@@ -5,9 +5,15 @@
 GROW = 24
 DAMP2 = 96
 
+# every bunch's fit word is read back at the end, lane by lane, one read every SWEEP_SPACING cycles
+# (odd, so that 256 reads visit every slot), each issued SWEEP_LEAD slots before its bunch's sample
+# passes the write-back stage: more than the 16 cycles within which a pass may be missed
+SWEEP_SPACING = 57
+SWEEP_LEAD = 28
+
 
 def build():
-    case = Case("fit", 40000)
+    case = Case("fit", 40000 + 4 * 256 * SWEEP_SPACING + 1024)
     case.at(1)
     load_sets(case)
     case.write(model.NCO_FREQ, tune_word(0.2371))
@@ -32,4 +38,11 @@
     for bunch in (0, 1, 2, 3, 255, 256, 511, 600, 767, 1000, 1021, 1022):
         case.readout(bunch)
     case.readout(600, 1)
+
+    start = case.place()
+    for lane in range(4):
+        for index in range(256):
+            cycle = start + SWEEP_SPACING * (256 * lane + index)
+            _, slot = case.position(cycle)
+            case.readout(4 * ((slot + SWEEP_LEAD) % 256) + lane, cycle=cycle)
     return case
