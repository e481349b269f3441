deliberate test bug: bit 60 of a zone start word also sets strict_sequence in the
zone's copy, where the bit is reserved

--- a/eco/strict_sequence/rtl.patch
+++ b/eco/strict_sequence/rtl.patch
@@ -43,7 +43,7 @@
        ctx_radius_shift_q <= radius_shift_q;
        ctx_origin_x_q <= origin_x_q;
        ctx_origin_y_q <= origin_y_q;
-+      ctx_strict_q <= strict_q;
++      ctx_strict_q <= strict_q | head_q[60];
        zone_tag_q <= head_q[15:0];
        epoch_q <= epoch_q + 4'd1;
      end
