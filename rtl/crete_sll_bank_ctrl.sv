// Accumulator bank controller
module crete_sll_bank_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  epoch,
  input  logic        zone_start,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [11:0] req_bin,
  input  logic [3:0]  req_weight,
  output logic        ext_valid,
  input  logic        ext_ready,
  output logic [11:0] ext_bin,
  output logic [11:0] ext_count,
  output logic        idle,
  output logic        clear_done,
  output logic        saturated,
  output logic        scrub_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] rd_data
);

  // Four votes can be in flight between acceptance and the queue, and one queue
  // entry stays occupied while the extractor takes one per cycle, so six entries
  // keep the bank at one vote per cycle.
  localparam int EXT_DEPTH = 6;

  logic        gated_clk;
  logic        clock_enable;
  logic        pipeline_busy;

  logic [3:0]  epoch_q;

  logic        accept;
  logic        clear_issue;
  logic        scrub_issue;

  logic [1:0]  clear_wait;
  logic        clear_active;
  logic [8:0]  walk_addr;
  logic        walk_last;
  logic        walk_begin;
  logic        walk_active;
  logic        walk_due;
  logic [2:0]  walk_zones;

  logic        request_vote;
  logic        request_scrub;
  logic        request_clear;
  logic [11:0] request_bin;
  logic [3:0]  request_weight;

  logic        access_vote;
  logic        access_scrub;
  logic        access_clear;
  logic        access_valid;
  logic [11:0] access_bin;
  logic [3:0]  access_weight;

  logic        merge_vote;
  logic        merge_scrub;
  logic        merge_clear;
  logic        merge_valid;
  logic [11:0] merge_bin;
  logic [3:0]  merge_weight;
  logic        merge_from_update;
  logic        merge_from_writeback1;
  logic        merge_from_writeback2;
  logic [31:0] read_data_q;

  logic        hit_merge;
  logic        hit_update;
  logic        hit_writeback1;

  logic [31:0] older_word;
  logic [31:0] merged_word;
  logic [1:0]  half_current;
  logic [1:0]  half_voted;
  logic [1:0][11:0] half_incremented;
  logic [1:0][15:0] half_next;
  logic [1:0]  mask_next;

  logic        update_vote;
  logic        update_scrub;
  logic        update_clear;
  logic        update_valid;
  logic [11:0] update_bin;
  logic [31:0] update_word;
  logic [1:0]  update_mask;
  logic [11:0] update_count;

  logic        writeback1_valid;
  logic [8:0]  writeback1_addr;
  logic [31:0] writeback1_word;
  logic [31:0] writeback2_word;

  logic [EXT_DEPTH-1:0][23:0] ext_entry;
  logic [23:0] ext_head_entry;
  logic [2:0]  ext_head;
  logic [2:0]  ext_tail;
  logic [2:0]  ext_used;
  logic        ext_push;
  logic        ext_pop;
  logic [2:0]  ext_used_next;
  logic [2:0]  votes_next;

  logic        sram_read_enable;
  logic        sram_write_enable;
  logic [31:0] sram_read_data;
  logic [31:0] sram_write_mask;

  // Gate the controller clock
  assign pipeline_busy = request_vote | request_scrub | request_clear | access_valid | merge_valid | update_valid | writeback1_valid;
  assign clock_enable = rst | req_valid | zone_start | ~clear_done | walk_active | walk_due | pipeline_busy | ext_valid;

  crete_sll_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Keep a local copy of the zone epoch for the update loop
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      epoch_q <= 4'd0;
    end else begin
      epoch_q <= epoch;
    end
  end

  // Choose the next operation
  assign accept = req_valid & req_ready;
  assign clear_issue = clear_active;
  assign scrub_issue = walk_active & ~accept & ~clear_active;

  // Start the clear two cycles after reset
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_wait <= 2'd0;
    end else if (clear_wait != 2'd3) begin
      clear_wait <= clear_wait + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_active <= 1'b0;
    end else if (clear_wait == 2'd1) begin
      clear_active <= 1'b1;
    end else if (walk_last) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_done <= 1'b0;
    end else if (update_clear && update_bin[11:3] == 9'd511) begin
      clear_done <= 1'b1;
    end
  end

  // Step the shared word address of clear and scrub
  assign walk_last = (clear_issue | scrub_issue) & (walk_addr == 9'd511);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_addr <= 9'd0;
    end else if (clear_issue | scrub_issue) begin
      walk_addr <= walk_addr + 9'd1;
    end
  end

  // Track scrub walks against zone starts
  assign walk_begin = walk_due & ~walk_active & clear_done;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (walk_begin) begin
      walk_active <= 1'b1;
    end else if (scrub_issue && walk_last) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_due <= 1'b0;
    end else if (walk_begin) begin
      walk_due <= 1'b0;
    end else if (zone_start) begin
      walk_due <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_zones <= 3'd0;
    end else if (walk_begin) begin
      walk_zones <= 3'd0;
    end else if (zone_start && walk_active && walk_zones != 3'd7) begin
      walk_zones <= walk_zones + 3'd1;
    end
  end

  assign scrub_hold = walk_active & (walk_zones == 3'd7);

  // Register the request
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_vote <= 1'b0;
      request_scrub <= 1'b0;
      request_clear <= 1'b0;
    end else begin
      request_vote <= accept;
      request_scrub <= scrub_issue;
      request_clear <= clear_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      request_bin <= req_bin;
      request_weight <= req_weight;
    end else begin
      request_bin <= {walk_addr, 3'd0};
      request_weight <= 4'd0;
    end
  end

  // Hold the operation while the macro reads
  assign access_valid = access_vote | access_scrub | access_clear;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      access_vote <= 1'b0;
      access_scrub <= 1'b0;
      access_clear <= 1'b0;
    end else begin
      access_vote <= request_vote;
      access_scrub <= request_scrub;
      access_clear <= request_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_bin <= request_bin;
    access_weight <= request_weight;
  end

  // Compare word addresses one cycle ahead of the merge
  assign hit_merge = merge_valid & (merge_bin[11:3] == access_bin[11:3]);
  assign hit_update = update_valid & (update_bin[11:3] == access_bin[11:3]);
  assign hit_writeback1 = writeback1_valid & (writeback1_addr == access_bin[11:3]);

  // Carry the operation into the merge stage
  assign merge_valid = merge_vote | merge_scrub | merge_clear;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      merge_vote <= 1'b0;
      merge_scrub <= 1'b0;
      merge_clear <= 1'b0;
    end else begin
      merge_vote <= access_vote;
      merge_scrub <= access_scrub;
      merge_clear <= access_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    merge_bin <= access_bin;
    merge_weight <= access_weight;
    merge_from_update <= hit_merge;
    merge_from_writeback1 <= ~hit_merge & hit_update;
    merge_from_writeback2 <= ~hit_merge & ~hit_update & hit_writeback1;
  end

  // Register the macro read data with no logic in front, because the macro's clock-to-data
  // leaves about 0.95 ns of the period at the slow corner
  always_ff @(posedge gated_clk) begin
    read_data_q <= sram_read_data;
  end

  assign rd_data = read_data_q;

  // Forward the newest copy of the word
  assign older_word = merge_from_writeback1 ? writeback1_word : (merge_from_writeback2 ? writeback2_word : read_data_q);
  assign merged_word = merge_from_update ? update_word : older_word;

  // Check the epoch and add the weight, per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [12:0] sum;

    assign half_current[h] = merged_word[16*h+12 +: 4] == epoch_q;
    assign half_voted[h] = merge_vote & (merge_bin[2] == h[0]);
    assign sum = {1'b0, merged_word[16*h +: 12]} + {9'd0, merge_weight};
    assign half_incremented[h] = sum[12] ? 12'hfff : sum[11:0];

    always_comb begin
      if (merge_clear) begin
        half_next[h] = 16'd0;
      end else if (half_voted[h] && half_current[h]) begin
        half_next[h] = {epoch_q, half_incremented[h]};
      end else if (half_voted[h]) begin
        half_next[h] = {epoch_q, 8'd0, merge_weight};
      end else if (merge_scrub && !half_current[h]) begin
        half_next[h] = {epoch_q, 12'd0};
      end else begin
        half_next[h] = merged_word[16*h +: 16];
      end
    end

    assign mask_next[h] = merge_clear | half_voted[h] | (merge_scrub & ~half_current[h]);
  end

  // Register the merged word
  assign update_valid = update_vote | update_scrub | update_clear;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_vote <= 1'b0;
      update_scrub <= 1'b0;
      update_clear <= 1'b0;
    end else begin
      update_vote <= merge_vote;
      update_scrub <= merge_scrub;
      update_clear <= merge_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    update_bin <= merge_bin;
    update_word <= half_next;
    update_mask <= mask_next;
  end

  assign update_count = update_bin[2] ? update_word[27:16] : update_word[11:0];

  // Keep the last two written words for forwarding
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      writeback1_valid <= 1'b0;
    end else begin
      writeback1_valid <= update_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    writeback1_addr <= update_bin[11:3];
    writeback1_word <= update_word;
    writeback2_word <= writeback1_word;
  end

  // Flag saturation within the zone
  always_ff @(posedge gated_clk) begin
    if (rst || zone_start) begin
      saturated <= 1'b0;
    end else if (update_vote && update_count == 12'hfff) begin
      saturated <= 1'b1;
    end
  end

  // Queue vote updates for the extractor
  assign ext_push = update_vote;
  assign ext_pop = ext_valid & ext_ready;
  assign ext_valid = ext_used != 3'd0;

  always_ff @(posedge gated_clk) begin
    if (ext_push) begin
      ext_entry[ext_tail] <= {update_bin, update_count};
    end
  end

  // Read the head through a case, because six entries leave two pointer codes unused
  always_comb begin
    case (ext_head)
      3'd1: ext_head_entry = ext_entry[1];
      3'd2: ext_head_entry = ext_entry[2];
      3'd3: ext_head_entry = ext_entry[3];
      3'd4: ext_head_entry = ext_entry[4];
      3'd5: ext_head_entry = ext_entry[5];
      default: ext_head_entry = ext_entry[0];
    endcase
  end

  assign ext_bin = ext_head_entry[23:12];
  assign ext_count = ext_head_entry[11:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ext_head <= 3'd0;
      ext_tail <= 3'd0;
    end else begin
      if (ext_pop) begin
        ext_head <= (ext_head == 3'(EXT_DEPTH - 1)) ? 3'd0 : ext_head + 3'd1;
      end
      if (ext_push) begin
        ext_tail <= (ext_tail == 3'(EXT_DEPTH - 1)) ? 3'd0 : ext_tail + 3'd1;
      end
    end
  end

  assign ext_used_next = ext_used + 3'(ext_push) - 3'(ext_pop);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ext_used <= 3'd0;
    end else begin
      ext_used <= ext_used_next;
    end
  end

  // Accept a vote only while the queue has room for every vote in flight. The ready
  // register assumes that a vote is accepted in the current cycle, so that the port is
  // driven straight from a flop toward the crossbar.
  assign votes_next = 3'd1 + 3'(request_vote) + 3'(access_vote) + 3'(merge_vote);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= clear_done & ((3'(EXT_DEPTH) - ext_used_next) > votes_next);
    end
  end

  assign idle = ~(request_vote | access_vote | merge_vote | update_vote | ext_valid);

  // Drive the macro
  assign sram_read_enable = (request_vote | request_scrub) & ~rst & ~scan_en;
  assign sram_write_enable = update_valid & (|update_mask) & ~rst & ~scan_en;
  assign sram_write_mask = {{16{update_mask[1]}}, {16{update_mask[0]}}};

  // Write BIST data through port B and read it through port A
  crete_sll_sram_2p u_sram (
    .clk         (gated_clk),
    .read_enable (sram_read_enable),
    .read_addr   (request_bin[11:3]),
    .read_data   (sram_read_data),
    .write_enable(sram_write_enable),
    .write_addr  (update_bin[11:3]),
    .write_data  (update_word),
    .write_mask  (sram_write_mask),
    .a_bist_en   (bist_en),
    .a_bist_men  (bist_men & bist_ren),
    .a_bist_wen  (1'b0),
    .a_bist_ren  (bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (32'd0),
    .a_bist_bm   (32'd0),
    .b_bist_en   (bist_en),
    .b_bist_men  (bist_men & bist_wen),
    .b_bist_wen  (bist_wen),
    .b_bist_ren  (1'b0),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_din),
    .b_bist_bm   ({32{1'b1}})
  );

`ifndef SYNTHESIS
  // Hold the checks off until the region has been in reset for 4 edges, the minimum. A
  // random start state breaks the invariants until then, and the reset pipeline's own
  // start state can pulse the region's reset for up to 3 edges before the real one.
  // A scan session holds them off too, from the cycle in which scan_en rises until the
  // region has again been in reset for 4 edges: the shifted state carries no function.
  logic [2:0] reset_history;
  logic       reset_seen_q;
  logic       reset_seen;

  initial begin
    reset_history = 3'b000;
    reset_seen_q = 1'b0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      reset_history <= 3'b000;
      reset_seen_q <= 1'b0;
    end else begin
      reset_history <= {reset_history[1:0], rst};
      if (rst && reset_history == 3'b111) begin
        reset_seen_q <= 1'b1;
      end
    end
  end

  assign reset_seen = reset_seen_q & ~scan_en;

  // Check pipeline invariants
  no_request_while_clearing: assert property (@(posedge clk) disable iff (rst || !reset_seen) clear_active |-> !req_valid && !req_ready)
    else $error("bank request during the initial clear");

  no_accept_before_clear_done: assert property (@(posedge clk) disable iff (rst || !reset_seen) !clear_done |-> !req_ready)
    else $error("bank ready before the clear completed");

  no_lost_update: assert property (@(posedge clk) disable iff (rst || !reset_seen) ext_push && !ext_pop |-> ext_used < 3'(EXT_DEPTH))
    else $error("extractor queue overflow");

  vote_reaches_update: assert property (@(posedge clk) disable iff (rst || !reset_seen) $past(accept & ~rst, 4) && !$past(rst, 3) && !$past(rst, 2) && !$past(rst, 1) |-> update_vote)
    else $error("accepted vote did not reach the update stage");

  ext_holds_under_stall: assert property (@(posedge clk) disable iff (rst || !reset_seen) ext_valid && !ext_ready |=> ext_valid && $stable(ext_bin) && $stable(ext_count))
    else $error("extractor update changed while stalled");

  forward_select_onehot: assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0({merge_from_update, merge_from_writeback1, merge_from_writeback2}))
    else $error("forward select not one-hot");

  scrub_keeps_current_halves: assert property (@(posedge clk) disable iff (rst || !reset_seen) merge_scrub |-> (mask_next & half_current) == 2'b00)
    else $error("scrub rewrote a current half");

  gated_clock_when_enabled: assert property (@(posedge gated_clk) disable iff (!reset_seen) clock_enable || scan_en)
    else $error("bank clock pulsed with its gate enable and scan_en low");

  forward_distance_1: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_update);
  forward_distance_2: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_writeback1);
  forward_distance_3: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_writeback2);
  forward_other_half_1: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_vote && merge_from_update && update_vote && update_bin[2] != merge_bin[2]);
  scrub_meets_vote: cover property (@(posedge clk) disable iff (rst || !reset_seen) merge_scrub && merge_from_update && update_vote);

`endif

endmodule
