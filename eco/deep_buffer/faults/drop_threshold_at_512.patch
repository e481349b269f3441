deliberate test bug: the event buffer still drops a zone's weak events past 512, though
it holds 1024

--- a/eco/deep_buffer/rtl.patch
+++ b/eco/deep_buffer/rtl.patch
@@ -128,12 +128,12 @@
    // An event of a zone that finds the space still held by the linked zone waits. No
    // event is taken while a zone start or a pass to the linker is being applied.
 -  assign wk_ready = ~rst & ~zone_start & ~zone_start_q & ~take & (current_count[9] | (used != 10'd512));
-+  assign wk_ready = ~rst & ~zone_start & ~zone_start_q & ~take & (current_count[10] | (used != 11'd1024));
++  assign wk_ready = ~rst & ~zone_start & ~zone_start_q & ~take & (current_count[9] | (used != 11'd1024));
    assign accept = wk_valid & wk_ready;
 -  assign drop = accept & current_count[9];
 -  assign store = accept & ~current_count[9];
-+  assign drop = accept & current_count[10];
-+  assign store = accept & ~current_count[10];
++  assign drop = accept & current_count[9];
++  assign store = accept & ~current_count[9];
  
    // Account the current zone, which is filled, and the linked zone, which is replayed
    always_comb begin
