--- a/tests/cases/fit.py
+++ b/tests/cases/fit.py
@@ -10,10 +10,11 @@
 # passes the write-back stage: more than the 16 cycles within which a pass may be missed
 SWEEP_SPACING = 57
 SWEEP_LEAD = 28
+EARLY_MARKER_TURNS = 12
 
 
 def build():
-    case = Case("fit", 40000 + 4 * 256 * SWEEP_SPACING + 1024)
+    case = Case("fit", 40000 + 4 * 256 * SWEEP_SPACING + 1024 + 256 * EARLY_MARKER_TURNS)
     case.at(1)
     load_sets(case)
     case.write(model.NCO_FREQ, tune_word(0.2371))
@@ -45,4 +46,13 @@
             cycle = start + SWEEP_SPACING * (256 * lane + index)
             _, slot = case.position(cycle)
             case.readout(4 * ((slot + SWEEP_LEAD) % 256) + lane, cycle=cycle)
+
+    # an early marker realigns the lanes, whose warm-up zeroes every fit word and clears fit_valid
+    turn = case.next_turn()
+    case.read(model.STATUS)
+    case.stimulus.marker[case.cycle(turn, 100)] = True
+    case.at(turn + 3)
+    case.read(model.STATUS)
+    for bunch in (0, 1, 2, 3, 511, 600, 1000, 1022):
+        case.readout(bunch)
     return case
