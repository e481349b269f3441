--- a/rtl/crete_sll.sv
+++ b/rtl/crete_sll.sv
@@ -67,6 +67,7 @@
   logic [3:0]          ctx_rho_shift;
   logic [11:0]         ctx_min_count;
   logic [15:0]         strong_count;
+  logic                zone_ignored;
 
   logic                cordic_valid;
   logic                cordic_ready;
@@ -179,7 +180,8 @@
     .ctx_origin_y   (ctx_origin_y),
     .ctx_rho_shift  (ctx_rho_shift),
     .ctx_min_count  (ctx_min_count),
-    .strong_count   (strong_count)
+    .strong_count   (strong_count),
+    .zone_ignored   (zone_ignored)
   );
 
   crete_sll_cordic cordic (
@@ -304,6 +306,7 @@
     .zone_info_rho_shift    (ctx_rho_shift),
     .zone_info_strong_count (strong_count),
     .zone_info_saturated    (|saturated),
+    .zone_info_ignored      (zone_ignored),
     .wk_idle                (weak_idle),
     .ct_valid               (chain_valid),
     .ct_ready               (chain_ready),
@@ -338,4 +341,13 @@
     .rd_data   (chain_rd_data)
   );
 
+`ifndef SYNTHESIS
+  // Check that the linker copies a zone's ignored-word flag while the ingress still holds
+  // that zone, since the ingress clears the flag when the zone end leaves its buffer
+  ignored_flag_copied_in_ranking: assert property (@(posedge clk) disable iff (region_rst[LINKER] || !ingress.reset_seen)
+    linker.take |-> ingress.state_q == 2'd3)
+    else $error("linker took a zone while the ingress was not ranking it");
+
+`endif
+
 endmodule
--- a/rtl/crete_sll_ingress.sv
+++ b/rtl/crete_sll_ingress.sv
@@ -32,7 +32,8 @@
   output logic [15:0] ctx_origin_y,
   output logic [3:0]  ctx_rho_shift,
   output logic [11:0] ctx_min_count,
-  output logic [15:0] strong_count
+  output logic [15:0] strong_count,
+  output logic        zone_ignored
 );
 
   typedef enum logic [1:0] {
@@ -69,6 +70,7 @@
   logic [15:0] strong_count_q;
   logic        zone_start_q;
   logic        zone_done_q;
+  logic        ignored_q;
 
   logic        clear_done_q;
   logic        start_allowed_q;
@@ -90,6 +92,7 @@
   logic        event_taken;
   logic        drained;
   logic        handed_over;
+  logic        word_ignored;
   logic [14:0] radius_scaled;
   logic        buffer_enable;
   logic        buffer_clk;
@@ -276,6 +279,18 @@
     end
   end
 
+  // Flag an event outside a zone, a zone start inside one and a zone end outside one. The
+  // flag belongs to the zone whose zone end comes next, and clears when that end leaves.
+  assign word_ignored = ((state_q == NO_ZONE) & (head_event | head_zone_end)) | ((state_q == OPEN) & head_zone_start);
+
+  always_ff @(posedge clk) begin
+    if (rst | handed_over) begin
+      ignored_q <= 1'b0;
+    end else if (word_ignored) begin
+      ignored_q <= 1'b1;
+    end
+  end
+
   // Count the zone's strong events
   always_ff @(posedge clk) begin
     if (rst | open_zone) begin
@@ -304,6 +319,7 @@
   assign ctx_rho_shift = ctx_rho_shift_q;
   assign ctx_min_count = ctx_min_count_q;
   assign strong_count = strong_count_q;
+  assign zone_ignored = ignored_q;
 
 `ifndef SYNTHESIS
   // Hold the checks off until the region has been in reset for 4 edges, the minimum. A
--- a/rtl/crete_sll_linker.sv
+++ b/rtl/crete_sll_linker.sv
@@ -25,6 +25,7 @@
   input  logic [3:0]        zone_info_rho_shift,
   input  logic [15:0]       zone_info_strong_count,
   input  logic              zone_info_saturated,
+  input  logic              zone_info_ignored,
   output logic              wk_idle,
   output logic              ct_valid,
   input  logic              ct_ready,
@@ -62,6 +63,7 @@
   logic [3:0]        zone_rho_shift;
   logic [15:0]       zone_strong_count;
   logic              zone_saturated;
+  logic              zone_ignored;
   logic [9:0]        linked_count;
   logic [15:0]       linked_dropped;
 
@@ -181,6 +183,15 @@
     zone_saturated <= zone_info_saturated;
   end
 
+  // Copy the ignored-word flag, which has a reset value, on the free clock
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      zone_ignored <= 1'b0;
+    end else if (take) begin
+      zone_ignored <= zone_info_ignored;
+    end
+  end
+
   // Select the candidate of a rank
   assign engine_rank = pass_base + 6'(engine);
   assign pick = (state == CANDIDATES) ? rank[4:0] : engine_rank[4:0];
@@ -303,7 +314,7 @@
         end
       end
       default: begin
-        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, 1'b0, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
+        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, zone_ignored, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
       end
     endcase
   end
