deliberate test bug: BIST select 6 reaches the event buffer's words 0 to 511, since it
leaves macro address bit 9 low

--- a/eco/deep_buffer/rtl.patch
+++ b/eco/deep_buffer/rtl.patch
@@ -35,7 +35,7 @@
    assign macro_bist_ren = ren_q;
 -  assign macro_bist_addr = addr_q;
 +  // Select 4 reaches the event buffer's words 0 to 511 and select 6 its words 512 to 1023
-+  assign macro_bist_addr = {sel_q == 3'd6, addr_q};
++  assign macro_bist_addr = {1'b0, addr_q};
    assign macro_bist_din = {8{din_q}};
  
    always_comb begin
