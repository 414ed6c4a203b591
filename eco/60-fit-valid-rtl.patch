--- a/rtl/top/bbfb_sequencer.sv
+++ b/rtl/top/bbfb_sequencer.sv
@@ -139,7 +139,6 @@
       coef_set <= 1'b0;
       fit_turn <= 16'd0;
       fit_update <= 1'b0;
-      fit_valid <= 1'b0;
       fit_aborted <= 1'b0;
     end else if (tick) begin
       state <= next_state;
@@ -149,16 +148,27 @@
       fit_update <= next_update;
       if (starting) begin
         fit_in_damp2 <= fit_phase;
-        fit_valid <= 1'b0;
         fit_aborted <= 1'b0;
       end else if (warm_abort & ~abort_pending) begin
         fit_aborted <= 1'b1;
-      end else if (fit_update & ~next_update & ~abort_pending) begin
-        fit_valid <= 1'b1;
       end
     end
   end
 
+  // set when the fit phase ends normally; a warm-up writes 0 into every fit word, so it clears the
+  // flag in every state, as a sequence start does
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fit_valid <= 1'b0;
+    end else if (warm_now) begin
+      fit_valid <= 1'b0;
+    end else if (tick & starting) begin
+      fit_valid <= 1'b0;
+    end else if (tick & ~warm_abort & fit_update & ~next_update & ~abort_pending) begin
+      fit_valid <= 1'b1;
+    end
+  end
+
   // capture starts with the first turn of the grow phase
   always_ff @(posedge clk) begin
     if (!reset_n) begin
