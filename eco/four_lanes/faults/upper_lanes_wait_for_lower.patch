deliberate test bug: lanes 2 and 3 are never served while lane 0 or 1 holds a vote

--- a/rtl/crete_sll_crossbar.sv
+++ b/rtl/crete_sll_crossbar.sv
@@ -80,11 +80,11 @@
     for (int l = 0; l < LANES; l++) begin
       logic found;
       found = 1'b0;
-      blocked[l] = 1'b0;
+      blocked[l] = l >= 2 && (head_valid[0] || head_valid[1]);
       for (int k = 0; k < l; k++) begin
         if (!found && head_valid[k] && head_bin[k][1:0] == head_bin[l][1:0]) begin
           found = 1'b1;
-          blocked[l] = head_bin[k] != head_bin[l];
+          blocked[l] = head_bin[k] != head_bin[l] || (l >= 2 && (head_valid[0] || head_valid[1]));
         end
       end
     end
@@ -103,7 +103,7 @@
     winner_weight = '0;
     for (int b = 0; b < 4; b++) begin
       for (int l = LANES - 1; l >= 0; l--) begin
-        if (head_valid[l] && head_bin[l][1:0] == 2'(b)) begin
+        if (head_valid[l] && head_bin[l][1:0] == 2'(b) && !(l >= 2 && (head_valid[0] || head_valid[1]))) begin
           winner_valid[b] = 1'b1;
           winner_bin[b] = head_bin[l];
         end
