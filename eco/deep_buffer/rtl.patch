--- a/rtl/crete_sll.sv
+++ b/rtl/crete_sll.sv
@@ -44,7 +44,7 @@
   logic [5:0]          macro_bist_men;
   logic                macro_bist_wen;
   logic                macro_bist_ren;
-  logic [8:0]          macro_bist_addr;
+  logic [9:0]          macro_bist_addr;
   logic [63:0]         macro_bist_din;
   logic [3:0][31:0]    bank_rd_data;
   logic [63:0]         event_rd_data;
@@ -256,7 +256,7 @@
       .bist_men   (macro_bist_men[b]),
       .bist_wen   (macro_bist_wen),
       .bist_ren   (macro_bist_ren),
-      .bist_addr  (macro_bist_addr),
+      .bist_addr  (macro_bist_addr[8:0]),
       .bist_din   (macro_bist_din[31:0]),
       .rd_data    (bank_rd_data[b])
     );
--- a/rtl/crete_sll_bist_bus.sv
+++ b/rtl/crete_sll_bist_bus.sv
@@ -18,7 +18,7 @@
   output logic [5:0]       macro_bist_men,
   output logic             macro_bist_wen,
   output logic             macro_bist_ren,
-  output logic [8:0]       macro_bist_addr,
+  output logic [9:0]       macro_bist_addr,
   output logic [63:0]      macro_bist_din,
   input  logic [3:0][31:0] bank_rd_data,
   input  logic [63:0]      event_rd_data,
@@ -81,12 +81,13 @@
   assign macro_bist_en = enable_q & ~scan_en;
   assign macro_bist_wen = wen_q;
   assign macro_bist_ren = ren_q;
-  assign macro_bist_addr = addr_q;
+  // Select 4 reaches the event buffer's words 0 to 511 and select 6 its words 512 to 1023
+  assign macro_bist_addr = {sel_q == 3'd6, addr_q};
   assign macro_bist_din = {8{din_q}};
 
   always_comb begin
     for (int m = 0; m < 6; m++) begin
-      macro_bist_men[m] = access_allowed & (sel_q == 3'(m));
+      macro_bist_men[m] = access_allowed & ((sel_q == 3'(m)) | ((m == 4) & (sel_q == 3'd6)));
     end
   end
 
@@ -97,7 +98,7 @@
       3'd1: selected_data = {32'd0, bank_rd_data[1]};
       3'd2: selected_data = {32'd0, bank_rd_data[2]};
       3'd3: selected_data = {32'd0, bank_rd_data[3]};
-      3'd4: selected_data = event_rd_data;
+      3'd4, 3'd6: selected_data = event_rd_data;
       3'd5: selected_data = chain_rd_data;
       default: selected_data = '0;
     endcase
--- a/rtl/crete_sll_event_buffer.sv
+++ b/rtl/crete_sll_event_buffer.sv
@@ -14,7 +14,7 @@
   input  logic        zone_start,
   input  logic        take,
   input  logic        give_back,
-  output logic [9:0]  linked_count,
+  output logic [10:0] linked_count,
   output logic [15:0] linked_dropped,
   input  logic        replay_start,
   output logic        ev_valid,
@@ -25,33 +25,33 @@
   input  logic        bist_men,
   input  logic        bist_wen,
   input  logic        bist_ren,
-  input  logic [8:0]  bist_addr,
+  input  logic [9:0]  bist_addr,
   input  logic [63:0] bist_din
 );
 
   // Zone accounting
-  logic [8:0]  write_addr;
-  logic [8:0]  current_base;
-  logic [9:0]  current_count;
+  logic [9:0]  write_addr;
+  logic [9:0]  current_base;
+  logic [10:0] current_count;
   logic [15:0] current_dropped;
-  logic [8:0]  linked_base;
-  logic [9:0]  used;
-  logic [9:0]  used_after_free;
+  logic [9:0]  linked_base;
+  logic [10:0] used;
+  logic [10:0] used_after_free;
   logic        zone_start_q;
   logic        accept;
   logic        store;
   logic        drop;
-  logic [8:0]  next_write_addr;
-  logic [8:0]  next_current_base;
-  logic [9:0]  next_current_count;
+  logic [9:0]  next_write_addr;
+  logic [9:0]  next_current_base;
+  logic [10:0] next_current_count;
   logic [15:0] next_current_dropped;
-  logic [8:0]  next_linked_base;
-  logic [9:0]  next_linked_count;
+  logic [9:0]  next_linked_base;
+  logic [10:0] next_linked_count;
   logic [15:0] next_linked_dropped;
 
   // Replay
   logic        replay_active;
-  logic [9:0]  replay_index;
+  logic [10:0] replay_index;
   logic        replay_read;
   logic        replay_final;
 
@@ -60,19 +60,19 @@
   logic        port_write;
   logic        port_read;
   logic        port_last;
-  logic [8:0]  port_addr;
+  logic [9:0]  port_addr;
   logic [63:0] port_data;
   logic        data_clk;
   logic        macro_read;
   logic        macro_last;
 
-  // Take a weak event: store it, or count it dropped once the zone holds 512.
+  // Take a weak event: store it, or count it dropped once the zone holds 1024.
   // An event of a zone that finds the space still held by the linked zone waits. No
   // event is taken while a zone start or a pass to the linker is being applied.
-  assign wk_ready = ~rst & ~zone_start & ~zone_start_q & ~take & (current_count[9] | (used != 10'd512));
+  assign wk_ready = ~rst & ~zone_start & ~zone_start_q & ~take & (current_count[10] | (used != 11'd1024));
   assign accept = wk_valid & wk_ready;
-  assign drop = accept & current_count[9];
-  assign store = accept & ~current_count[9];
+  assign drop = accept & current_count[10];
+  assign store = accept & ~current_count[10];
 
   // Account the current zone, which is filled, and the linked zone, which is replayed
   always_comb begin
@@ -86,26 +86,26 @@
 
     // Free the linked zone's space
     if (give_back) begin
-      next_linked_count = 10'd0;
+      next_linked_count = 11'd0;
     end
 
     // Give back the space of events left over from an abandoned zone, pass the current
     // zone to the linker, or take an event
     if (zone_start_q) begin
       next_write_addr = current_base;
-      next_current_count = 10'd0;
+      next_current_count = 11'd0;
       next_current_dropped = 16'd0;
     end else if (take) begin
       next_linked_base = current_base;
       next_linked_count = current_count;
       next_linked_dropped = current_dropped;
       next_current_base = write_addr;
-      next_current_count = 10'd0;
+      next_current_count = 11'd0;
       next_current_dropped = 16'd0;
     end else begin
       if (store) begin
-        next_write_addr = write_addr + 9'd1;
-        next_current_count = current_count + 10'd1;
+        next_write_addr = write_addr + 10'd1;
+        next_current_count = current_count + 11'd1;
       end
       if (drop && current_dropped != 16'hffff) begin
         next_current_dropped = current_dropped + 16'd1;
@@ -114,7 +114,7 @@
   end
 
   // Count the space in use from registered terms, so a taken event adds only an increment
-  assign used_after_free = used - (give_back ? linked_count : 10'd0) - (zone_start_q ? current_count : 10'd0);
+  assign used_after_free = used - (give_back ? linked_count : 11'd0) - (zone_start_q ? current_count : 11'd0);
 
   // Apply a zone start a cycle late, while no event is taken
   always_ff @(posedge clk) begin
@@ -128,14 +128,14 @@
   // Register the accounting
   always_ff @(posedge clk) begin
     if (rst) begin
-      write_addr <= 9'd0;
-      current_base <= 9'd0;
-      current_count <= 10'd0;
+      write_addr <= 10'd0;
+      current_base <= 10'd0;
+      current_count <= 11'd0;
       current_dropped <= 16'd0;
-      linked_base <= 9'd0;
-      linked_count <= 10'd0;
+      linked_base <= 10'd0;
+      linked_count <= 11'd0;
       linked_dropped <= 16'd0;
-      used <= 10'd0;
+      used <= 11'd0;
     end else begin
       write_addr <= next_write_addr;
       current_base <= next_current_base;
@@ -144,23 +144,23 @@
       linked_base <= next_linked_base;
       linked_count <= next_linked_count;
       linked_dropped <= next_linked_dropped;
-      used <= used_after_free + {9'd0, store};
+      used <= used_after_free + {10'd0, store};
     end
   end
 
   // Replay the linked zone in arrival order, in cycles that no store takes
   assign replay_read = replay_active & ~store;
-  assign replay_final = replay_index == linked_count - 10'd1;
+  assign replay_final = replay_index == linked_count - 11'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       replay_active <= 1'b0;
-      replay_index <= 10'd0;
+      replay_index <= 11'd0;
     end else if (replay_start) begin
-      replay_active <= linked_count != 10'd0;
-      replay_index <= 10'd0;
+      replay_active <= linked_count != 11'd0;
+      replay_index <= 11'd0;
     end else if (replay_read) begin
-      replay_index <= replay_index + 10'd1;
+      replay_index <= replay_index + 11'd1;
       if (replay_final) begin
         replay_active <= 1'b0;
       end
@@ -187,7 +187,7 @@
     if (store) begin
       port_addr <= write_addr;
     end else begin
-      port_addr <= linked_base + replay_index[8:0];
+      port_addr <= linked_base + replay_index[9:0];
     end
   end
 
@@ -204,7 +204,7 @@
   end
 
   crete_sll_sram_1p #(
-    .DEPTH(512)
+    .DEPTH(1024)
   ) u_sram (
     .clk       (clk),
     .scan_en   (scan_en),
@@ -262,13 +262,13 @@
   data_clock_when_enabled: assert property (@(posedge data_clk) disable iff (!reset_seen) store || scan_en)
     else $error("event buffer data clock pulsed with its gate enable and scan_en low");
 
-  space_never_exceeded: assert property (@(posedge clk) disable iff (rst || !reset_seen) used <= 10'd512)
+  space_never_exceeded: assert property (@(posedge clk) disable iff (rst || !reset_seen) used <= 11'd1024)
     else $error("event buffer over-committed");
 
   space_accounted: assert property (@(posedge clk) disable iff (rst || !reset_seen) used == current_count + linked_count)
     else $error("event buffer space out of step");
 
-  no_start_with_events: assert property (@(posedge clk) disable iff (rst || !reset_seen) zone_start_q |-> current_count == 10'd0)
+  no_start_with_events: assert property (@(posedge clk) disable iff (rst || !reset_seen) zone_start_q |-> current_count == 11'd0)
     else $error("zone start with weak events of an unlinked zone");
 
 `endif
--- a/rtl/crete_sll_link_engine.sv
+++ b/rtl/crete_sll_link_engine.sv
@@ -20,8 +20,8 @@
   input  logic [15:0]        y_m,
   input  logic [15:0]        angle_m,
   input  logic [7:0]         amp_m,
-  output logic [9:0]         members,
-  output logic [16:0]        amp_sum,
+  output logic [10:0]        members,
+  output logic [17:0]        amp_sum,
   output logic               flag,
   output logic [15:0]        extent_start,
   output logic [15:0]        extent_end
@@ -147,15 +147,15 @@
 
   always_ff @(posedge count_clk) begin
     if (load) begin
-      members <= 10'd0;
-      amp_sum <= 17'd0;
+      members <= 11'd0;
+      amp_sum <= 18'd0;
       unsigned_min <= 16'hffff;
       unsigned_max <= 16'h0000;
       signed_min <= 16'h7fff;
       signed_max <= 16'h8000;
     end else begin
-      members <= members + 10'd1;
-      amp_sum <= amp_sum + {9'd0, amp_m};
+      members <= members + 11'd1;
+      amp_sum <= amp_sum + {10'd0, amp_m};
       if (value < unsigned_min) begin
         unsigned_min <= value;
       end
@@ -177,7 +177,7 @@
   assign cut = candidate_arc & (span1 < span0);
 
   always_comb begin
-    if (members == 10'd0) begin
+    if (members == 11'd0) begin
       extent_start = 16'd0;
       extent_end = 16'd0;
     end else if (candidate_arc && !cut) begin
@@ -189,7 +189,7 @@
     end
   end
 
-  assign flag = candidate_arc ? (cut & (members != 10'd0)) : candidate_axis_y;
+  assign flag = candidate_arc ? (cut & (members != 11'd0)) : candidate_axis_y;
 
 `ifndef SYNTHESIS
   // Hold the checks off until the region has been in reset for 4 edges, the minimum. A
@@ -220,8 +220,8 @@
   count_clock_when_enabled: assert property (@(posedge count_clk) disable iff (!reset_seen) count_enable || scan_en)
     else $error("engine count clock pulsed with its gate enable and scan_en low");
 
-  members_fit: assert property (@(posedge clk) disable iff (rst || !reset_seen) valid_m && member_m |-> members != 10'd1023)
-    else $error("member count overflow");
+  members_fit: assert property (@(posedge clk) disable iff (rst || !reset_seen) valid_m && member_m |-> members < 11'd1024)
+    else $error("member count beyond the 1024 events of a zone");
 
 `endif
 
--- a/rtl/crete_sll_linker.sv
+++ b/rtl/crete_sll_linker.sv
@@ -34,7 +34,7 @@
   input  logic              bist_men,
   input  logic              bist_wen,
   input  logic              bist_ren,
-  input  logic [8:0]        bist_addr,
+  input  logic [9:0]        bist_addr,
   input  logic [63:0]       bist_din,
   output logic [63:0]       rd_data
 );
@@ -64,8 +64,9 @@
   logic [15:0]       zone_strong_count;
   logic              zone_saturated;
   logic              zone_ignored;
-  logic [9:0]        linked_count;
+  logic [10:0]       linked_count;
   logic [15:0]       linked_dropped;
+  logic [14:0]       summary_strong;
 
   // Sequencing
   logic [5:0]              rank;
@@ -116,8 +117,8 @@
 
   // Engines
   logic [ENGINES-1:0]       load;
-  logic [ENGINES-1:0][9:0]  members;
-  logic [ENGINES-1:0][16:0] amp_sum;
+  logic [ENGINES-1:0][10:0] members;
+  logic [ENGINES-1:0][17:0] amp_sum;
   logic [ENGINES-1:0]       flag;
   logic [ENGINES-1:0][15:0] extent_start;
   logic [ENGINES-1:0][15:0] extent_end;
@@ -294,12 +295,16 @@
   end
 
   // Finish a pass once its last event has been counted
-  assign pass_done = (linked_count == 10'd0) | last_m;
+  assign pass_done = (linked_count == 11'd0) | last_m;
 
   // Read the results of the engine in turn. With one engine its counter never leaves 0,
   // so the index is tied to 0 and no out-of-range read appears to a formal check.
   assign engine_pick = (ENGINES > 1) ? engine : ENGINE_WIDTH'(0);
 
+  // The summary's strong-event count saturates at 32767, since bit 45 carries bit 10 of
+  // the stored weak-event count
+  assign summary_strong = zone_strong_count[15] ? 15'h7fff : zone_strong_count[14:0];
+
   // Form the next result word
   always_comb begin
     case (state)
@@ -310,11 +315,13 @@
         if (chain_b) begin
           word = {2'b10, engine_rank[4:0], &rank_bin[11:8], 24'd0, extent_end[engine_pick], extent_start[engine_pick]};
         end else begin
-          word = {2'b01, engine_rank[4:0], &rank_bin[11:8], rank_bin, members[engine_pick], amp_sum[engine_pick], flag[engine_pick], 16'd0};
+          word = {2'b01, engine_rank[4:0], &rank_bin[11:8], rank_bin, members[engine_pick][9:0], amp_sum[engine_pick][16:0],
+                  flag[engine_pick], members[engine_pick][10], amp_sum[engine_pick][17], 14'd0};
         end
       end
       default: begin
-        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, zone_ignored, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
+        word = {2'b11, zone_tag, linked_count[10], summary_strong, linked_count[9:0], linked_dropped, zone_ignored, ~zone_n[5],
+                linked_dropped != 16'd0, zone_saturated};
       end
     endcase
   end
--- a/rtl/crete_sll_sram_1p.sv
+++ b/rtl/crete_sll_sram_1p.sv
@@ -46,6 +46,26 @@
       .A_BIST_DIN (bist_din),
       .A_BIST_BM  ({64{1'b1}})
     );
+  end else if (DEPTH == 1024) begin : g_1024
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+      .A_CLK      (clk),
+      .A_MEN      (macro_enable),
+      .A_WEN      (write),
+      .A_REN      (read),
+      .A_ADDR     (addr),
+      .A_DIN      (write_data),
+      .A_DLY      (1'b1),
+      .A_DOUT     (macro_dout),
+      .A_BM       ({64{1'b1}}),
+      .A_BIST_CLK (clk),
+      .A_BIST_EN  (bist_en),
+      .A_BIST_MEN (bist_men),
+      .A_BIST_WEN (bist_wen),
+      .A_BIST_REN (bist_ren),
+      .A_BIST_ADDR(bist_addr),
+      .A_BIST_DIN (bist_din),
+      .A_BIST_BM  ({64{1'b1}})
+    );
   end else begin : g_256
     RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
       .A_CLK      (clk),
