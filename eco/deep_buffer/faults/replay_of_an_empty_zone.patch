deliberate test bug: the linker replays a zone that holds no weak events, which reads stale
words of the event buffer into the engines

--- a/eco/deep_buffer/rtl.patch
+++ b/eco/deep_buffer/rtl.patch
@@ -221,7 +221,7 @@
      end else if (replay_start) begin
 -      replay_active <= linked_count != 10'd0;
 -      replay_index <= 10'd0;
-+      replay_active <= linked_count != 11'd0;
++      replay_active <= 1'b1;
 +      replay_index <= 11'd0;
      end else if (replay_read) begin
 -      replay_index <= replay_index + 10'd1;
