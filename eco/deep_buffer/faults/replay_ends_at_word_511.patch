deliberate test bug: the linker's replay of a zone ends after its first 512 weak events

--- a/eco/deep_buffer/rtl.patch
+++ b/eco/deep_buffer/rtl.patch
@@ -211,7 +211,7 @@
    // Replay the linked zone in arrival order, in cycles that no store takes
    assign replay_read = replay_active & ~store;
 -  assign replay_final = replay_index == linked_count - 10'd1;
-+  assign replay_final = replay_index == linked_count - 11'd1;
++  assign replay_final = (replay_index == linked_count - 11'd1) | (replay_index == 11'd511);
  
    always_ff @(posedge clk) begin
      if (rst) begin
