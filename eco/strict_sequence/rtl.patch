--- a/rtl/crete_sll_ingress.sv
+++ b/rtl/crete_sll_ingress.sv
@@ -58,6 +58,7 @@
   logic [3:0]  radius_shift_q;
   logic [15:0] origin_x_q;
   logic [15:0] origin_y_q;
+  logic        strict_q;
 
   zone_state_t state_q;
   logic [11:0] ctx_min_count_q;
@@ -65,6 +66,7 @@
   logic [3:0]  ctx_radius_shift_q;
   logic [15:0] ctx_origin_x_q;
   logic [15:0] ctx_origin_y_q;
+  logic        ctx_strict_q;
   logic [15:0] zone_tag_q;
   logic [3:0]  epoch_q;
   logic [15:0] strong_count_q;
@@ -189,12 +191,14 @@
       radius_shift_q <= 4'd7;
       origin_x_q <= '0;
       origin_y_q <= '0;
+      strict_q <= 1'b0;
     end else if (head_config & pop) begin
       min_count_q <= head_q[59:48];
       rho_shift_q <= head_q[47:44];
       radius_shift_q <= head_q[43:40];
       origin_y_q <= head_q[31:16];
       origin_x_q <= head_q[15:0];
+      strict_q <= head_q[60];
     end
   end
 
@@ -266,6 +270,7 @@
       ctx_radius_shift_q <= 4'd7;
       ctx_origin_x_q <= '0;
       ctx_origin_y_q <= '0;
+      ctx_strict_q <= 1'b0;
       zone_tag_q <= '0;
       epoch_q <= '0;
     end else if (open_zone) begin
@@ -274,14 +279,17 @@
       ctx_radius_shift_q <= radius_shift_q;
       ctx_origin_x_q <= origin_x_q;
       ctx_origin_y_q <= origin_y_q;
+      ctx_strict_q <= strict_q;
       zone_tag_q <= head_q[15:0];
       epoch_q <= epoch_q + 4'd1;
     end
   end
 
-  // Flag an event outside a zone, a zone start inside one and a zone end outside one. The
-  // flag belongs to the zone whose zone end comes next, and clears when that end leaves.
-  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end)) | ((state_q == OPEN) & head_zone_start);
+  // Flag an event outside a zone, a zone start inside one and a zone end outside one, and
+  // a configuration word inside a zone whose context holds strict_sequence. The flag
+  // belongs to the zone whose zone end comes next, and clears when that end leaves.
+  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end))
+                      | ((state_q == OPEN) & (head_zone_start | (head_config & ctx_strict_q)));
 
   always_ff @(posedge clk) begin
     if (rst | handed_over) begin
