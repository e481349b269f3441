deliberate test bug: reset holds the configuration register strict_q instead of
clearing it

--- a/eco/strict_sequence/rtl.patch
+++ b/eco/strict_sequence/rtl.patch
@@ -20,7 +20,7 @@
        radius_shift_q <= 4'd7;
        origin_x_q <= '0;
        origin_y_q <= '0;
-+      strict_q <= 1'b0;
++      strict_q <= strict_q;
      end else if (head_config & pop) begin
        min_count_q <= head_q[59:48];
        rho_shift_q <= head_q[47:44];
