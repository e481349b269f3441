Four-lane derivative (release 1.8): four vote lanes instead of two, applied after
release 1.4's patches. The vote unit, theta table and crossbar are written for any lane
count; the crossbar's merge weight (4 bits) runs 1 to 4. The crossbar gains four cover
points for the simulator, outside synthesis. Registers that hold for many cycles while
their unit works get clock gates of their own, to keep the workload's power within
32.0 mW at the higher rate: each bank's extractor queue entries, and each lane's slot
and event registers. The specification, section Four-lane derivative, gives the plan.

--- a/rtl/crete_sll.sv
+++ b/rtl/crete_sll.sv
@@ -24,7 +24,7 @@
   output logic [7:0]  bist_dout
 );
 
-  localparam int LANES = 2;
+  localparam int LANES = 4;
   localparam int ENGINES = 1;
 
   // Reset regions, one stage-3 copy each
--- a/rtl/crete_sll_bank_ctrl.sv
+++ b/rtl/crete_sll_bank_ctrl.sv
@@ -374,9 +374,23 @@
   assign ext_pop = ext_valid & ext_ready;
   assign ext_valid = ext_used != 3'd0;
 
-  always_ff @(posedge gated_clk) begin
-    if (ext_push) begin
-      ext_entry[ext_tail] <= {update_bin, update_count};
+  // Clock each entry only in the cycle that writes it. At four lanes the banks are busy
+  // most of the time, so the bank's own gate seldom holds the entries.
+  logic [EXT_DEPTH-1:0] ext_entry_enable;
+  logic [EXT_DEPTH-1:0] ext_entry_clk;
+
+  for (genvar e = 0; e < EXT_DEPTH; e++) begin : g_ext_entry
+    assign ext_entry_enable[e] = ext_push & (ext_tail == 3'(e));
+
+    crete_sll_clock_gate u_entry_gate (
+      .clk        (clk),
+      .enable     (ext_entry_enable[e]),
+      .test_enable(scan_en),
+      .gated_clk  (ext_entry_clk[e])
+    );
+
+    always_ff @(posedge ext_entry_clk[e]) begin
+      ext_entry[e] <= {update_bin, update_count};
     end
   end
 
@@ -519,6 +533,11 @@
   gated_clock_when_enabled: assert property (@(posedge gated_clk) disable iff (!reset_seen) clock_enable || scan_en)
     else $error("bank clock pulsed with its gate enable and scan_en low");
 
+  for (genvar e = 0; e < EXT_DEPTH; e++) begin : g_ext_entry_check
+    entry_clock_when_written: assert property (@(posedge ext_entry_clk[e]) disable iff (!reset_seen) ext_entry_enable[e] || scan_en)
+      else $error("extractor queue entry %0d clocked with its gate enable and scan_en low", e);
+  end
+
   forward_distance_1: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_update);
   forward_distance_2: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_writeback1);
   forward_distance_3: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_writeback2);
--- a/rtl/crete_sll_crossbar.sv
+++ b/rtl/crete_sll_crossbar.sv
@@ -173,6 +173,69 @@
 
   assign reset_seen = reset_seen_q & ~scan_en;
 
+  // Four-lane cover points (specification, section Four-lane derivative), each printed at
+  // its first hit: a four-way merge (weight 4), all four queue heads waiting on one bank at
+  // four different bins, and lanes 2 and 3 each winning a bank. scripts/lane_covers.py
+  // reads the lines from the bench's logs.
+  if (LANES == 4) begin : g_four_lane_covers
+    logic merge_of_four_seen;
+    logic four_bins_one_bank_seen;
+    logic lane2_wins_seen;
+    logic lane3_wins_seen;
+    logic four_bins_one_bank;
+    logic [3:0] lane_wins;
+
+    initial begin
+      merge_of_four_seen = 1'b0;
+      four_bins_one_bank_seen = 1'b0;
+      lane2_wins_seen = 1'b0;
+      lane3_wins_seen = 1'b0;
+    end
+
+    assign four_bins_one_bank = &head_valid
+        && head_bin[0][1:0] == head_bin[1][1:0] && head_bin[0][1:0] == head_bin[2][1:0]
+        && head_bin[0][1:0] == head_bin[3][1:0]
+        && head_bin[0] != head_bin[1] && head_bin[0] != head_bin[2] && head_bin[0] != head_bin[3]
+        && head_bin[1] != head_bin[2] && head_bin[1] != head_bin[3] && head_bin[2] != head_bin[3];
+
+    // A lane wins its bank when it pops as the lowest lane that holds a vote for it
+    for (genvar l = 0; l < 4; l++) begin : g_wins
+      logic lower_on_bank;
+      always_comb begin
+        lower_on_bank = 1'b0;
+        for (int k = 0; k < l; k++) begin
+          if (head_valid[k] && head_bin[k][1:0] == head_bin[l][1:0]) begin
+            lower_on_bank = 1'b1;
+          end
+        end
+      end
+      assign lane_wins[l] = pop[l] & ~lower_on_bank;
+    end
+
+    always @(posedge clk) begin
+      if (!rst && reset_seen) begin
+        for (int b = 0; b < 4; b++) begin
+          if (!merge_of_four_seen && bank_free[b] && winner_valid[b] && winner_weight[b] == 4'd4) begin
+            merge_of_four_seen <= 1'b1;
+            $display("COVER crossbar merge_of_four: bank %0d, bin %0d, time %0t", b, winner_bin[b], $time);
+          end
+        end
+        if (!four_bins_one_bank_seen && four_bins_one_bank) begin
+          four_bins_one_bank_seen <= 1'b1;
+          $display("COVER crossbar four_bins_one_bank: bank %0d, time %0t", head_bin[0][1:0], $time);
+        end
+        if (!lane2_wins_seen && lane_wins[2]) begin
+          lane2_wins_seen <= 1'b1;
+          $display("COVER crossbar lane2_wins: bank %0d, time %0t", head_bin[2][1:0], $time);
+        end
+        if (!lane3_wins_seen && lane_wins[3]) begin
+          lane3_wins_seen <= 1'b1;
+          $display("COVER crossbar lane3_wins: bank %0d, time %0t", head_bin[3][1:0], $time);
+        end
+      end
+    end
+  end
+
   // Check queue invariants
   for (genvar l = 0; l < LANES; l++) begin : g_check
     no_queue_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) push_valid[l] && !pop[l] |-> used[l] < 3'(DEPTH))
--- a/rtl/crete_sll_vote_lane.sv
+++ b/rtl/crete_sll_vote_lane.sv
@@ -1,6 +1,8 @@
 // Hough vote lane
 module crete_sll_vote_lane (
   input  logic        clk,
+  input  logic        slot_clk,
+  input  logic        event_clk,
   input  logic        rst,
   input  logic        load,
   input  logic [16:0] load_dx,
@@ -47,12 +49,10 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load) begin
-      slot_dx <= load_dx;
-      slot_dy <= load_dy;
-      slot_radius_bin <= load_radius_bin;
-    end
+  always_ff @(posedge slot_clk) begin
+    slot_dx <= load_dx;
+    slot_dy <= load_dy;
+    slot_radius_bin <= load_radius_bin;
   end
 
   // Move the slot into the event register one cycle before the first step arrives
@@ -64,12 +64,10 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (step_load) begin
-      event_dx <= slot_dx;
-      event_dy <= slot_dy;
-      event_radius_bin <= slot_radius_bin;
-    end
+  always_ff @(posedge event_clk) begin
+    event_dx <= slot_dx;
+    event_dy <= slot_dy;
+    event_radius_bin <= slot_radius_bin;
   end
 
   // Vote only in lanes that hold an event
--- a/rtl/crete_sll_vote_unit.sv
+++ b/rtl/crete_sll_vote_unit.sv
@@ -32,6 +32,8 @@
   logic [LANES-1:0]              slot_full;
   logic [LANES-1:0]              lane_enable;
   logic [LANES-1:0]              lane_clk;
+  logic [LANES-1:0]              slot_clk;
+  logic [LANES-1:0]              event_clk;
   logic [LANES-1:0]              vote_valid;
   logic [LANES-1:0][11:0]        vote_bin;
 
@@ -120,8 +122,27 @@
       .gated_clk  (lane_clk[l])
     );
 
+    // Clock the lane's slot and event registers only when they load. They hold an
+    // event for its 61 steps, and at four lanes the lanes' own gates are open most of
+    // the time.
+    crete_sll_clock_gate u_slot_gate (
+      .clk        (clk),
+      .enable     (lane_load[l]),
+      .test_enable(scan_en),
+      .gated_clk  (slot_clk[l])
+    );
+
+    crete_sll_clock_gate u_event_gate (
+      .clk        (clk),
+      .enable     (pair_load[l/2]),
+      .test_enable(scan_en),
+      .gated_clk  (event_clk[l])
+    );
+
     crete_sll_vote_lane u_lane (
       .clk            (lane_clk[l]),
+      .slot_clk       (slot_clk[l]),
+      .event_clk      (event_clk[l]),
       .rst            (rst),
       .load           (lane_load[l]),
       .load_dx        (load_dx),
@@ -196,6 +217,12 @@
   for (genvar l = 0; l < LANES; l++) begin : g_gate_check
     gated_clock_when_enabled: assert property (@(posedge lane_clk[l]) disable iff (!reset_seen) lane_enable[l] || scan_en)
       else $error("lane %0d clock pulsed with its gate enable and scan_en low", l);
+
+    slot_clock_when_loaded: assert property (@(posedge slot_clk[l]) disable iff (!reset_seen) lane_load[l] || scan_en)
+      else $error("lane %0d slot clock pulsed with its load and scan_en low", l);
+
+    event_clock_when_loaded: assert property (@(posedge event_clk[l]) disable iff (!reset_seen) pair_load[l/2] || scan_en)
+      else $error("lane %0d event clock pulsed with its step load and scan_en low", l);
   end
 
 `endif
