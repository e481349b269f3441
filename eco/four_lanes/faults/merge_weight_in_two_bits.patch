deliberate test bug: the crossbar's merge weight summed in 2 bits, so that a four-way
merge adds 0

--- a/rtl/crete_sll_crossbar.sv
+++ b/rtl/crete_sll_crossbar.sv
@@ -110,7 +110,7 @@
       end
       for (int l = 0; l < LANES; l++) begin
         if (match[l] && head_bin[l][1:0] == 2'(b)) begin
-          winner_weight[b] = winner_weight[b] + 4'd1;
+          winner_weight[b] = {2'b00, 2'(winner_weight[b] + 4'd1)};
         end
       end
     end
