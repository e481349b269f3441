deliberate test bug: lane 3's head is counted into a merge with a lower lane but not
popped, so that its vote counts again

--- a/rtl/crete_sll_crossbar.sv
+++ b/rtl/crete_sll_crossbar.sv
@@ -93,7 +93,13 @@
   // Pop every head equal to its bank's winner
   for (genvar l = 0; l < LANES; l++) begin : g_match
     assign match[l] = head_valid[l] & ~blocked[l];
-    assign pop[l] = match[l] & bank_free[head_bin[l][1:0]];
+    if (l == 3) begin : g_kept
+      assign pop[l] = match[l] & bank_free[head_bin[l][1:0]]
+          & ~((head_valid[0] && head_bin[0] == head_bin[3]) || (head_valid[1] && head_bin[1] == head_bin[3])
+              || (head_valid[2] && head_bin[2] == head_bin[3]));
+    end else begin : g_popped
+      assign pop[l] = match[l] & bank_free[head_bin[l][1:0]];
+    end
   end
 
   // Pick the lowest-numbered lane's head for each bank and count its copies
