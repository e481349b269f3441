// Peak extractor

module crete_sll_peak_extractor #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic [3:0]        upd_valid,
  output logic [3:0]        upd_ready,
  input  logic [3:0][11:0]  upd_bin,
  input  logic [3:0][11:0]  upd_count,
  input  logic [11:0]       min_count,
  input  logic              zone_done,
  output logic              idle,
  output logic              zone_free,
  output logic              list_valid,
  input  logic              list_ready,
  output logic [5:0]        list_n,
  output logic [31:0][11:0] list_bin,
  output logic [31:0][11:0] list_count
);

  typedef enum logic [2:0] {
    ACCUMULATE,
    DRAIN,
    RANK,
    PRESENT,
    CLEAR
  } state_t;

  state_t state;
  logic              active;
  logic              untouched;
  logic              odd_phase;

  // Entries, kept in rank order by a running odd-even transposition sort. An entry whose
  // disorder bit is set may rank above its place. Every other entry is in order with
  // the others whose bit is clear, and an entry with the bit set ranks above every
  // clear entry behind it. The last entry is therefore the weakest while its bit is
  // clear.
  logic [31:0][11:0] entry_bin;
  logic [31:0][11:0] entry_count;
  logic [31:0]       entry_valid;
  logic [31:0]       entry_disorder;
  logic [31:0][23:0] entry_key;
  logic [5:0]        fill;
  logic [31:0][11:0] next_bin;
  logic [31:0][11:0] next_count;
  logic [31:0]       next_valid;
  logic [31:0]       next_disorder;
  logic [31:0]       entry_enable;
  logic [31:0]       entry_clk;
  logic              clear;

  // Input stage
  logic [3:0]        in_valid;
  logic [3:0][11:0]  in_bin;
  logic [3:0][11:0]  in_count;
  logic [3:0][23:0]  in_key;
  logic [3:0]        push;
  logic [3:0]        in_clk;
  logic [11:0]       threshold;
  logic [23:0]       floor_key;

  // Bank queues
  logic [3:0]        arrive;
  logic [3:0]        pop;
  logic [3:0]        head_valid;
  logic [3:0][11:0]  head_bin;
  logic [3:0][11:0]  head_count;
  logic [3:0]        queue_empty;
  logic [1:0]        turn;
  logic [1:0]        grant;
  logic              take;

  // Candidate under test
  logic              candidate_valid;
  logic [11:0]       candidate_bin;
  logic [11:0]       candidate_count;
  logic [23:0]       candidate_key;
  logic [31:0]       candidate_hit;
  logic              candidate_held;
  logic              above_floor;
  logic              above_last;
  logic              last_exact;
  logic              decide;
  logic              keep_held;
  logic              place;
  logic              discard;
  logic              consumed;
  logic              candidate_clk;

  // Sort
  logic [31:0]       pinned;
  logic [30:0]       pair_lower;
  logic [30:0]       pair_live;
  logic [30:0]       pair_swap;
  logic [30:0]       pair_settle;

  assign active = (state == ACCUMULATE) | (state == DRAIN);
  assign clear = (state == CLEAR);

  // Form rank keys: a larger key ranks higher, and a free entry (count 0, bin 4095) is 0
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      entry_key[j] = {entry_count[j], ~entry_bin[j]};
    end
    for (int b = 0; b < 4; b++) begin
      in_key[b] = {in_count[b], ~in_bin[b]};
    end
  end

  assign candidate_key = {candidate_count, ~candidate_bin};

  // Register the bank updates
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= upd_valid & upd_ready;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_input
    crete_sll_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (arrive[b]),
      .test_enable(scan_en),
      .gated_clk  (in_clk[b])
    );

    always_ff @(posedge in_clk[b]) begin
      in_bin[b] <= upd_bin[b];
      in_count[b] <= upd_count[b];
    end
  end

  // Hold the qualifying count, at least 1
  always_ff @(posedge clk) begin
    if (min_count == 12'd0) begin
      threshold <= 12'd1;
    end else begin
      threshold <= min_count;
    end
  end

  // Queue an update that qualifies and ranks above the last exact weakest entry. The
  // weakest entry only rises within a zone, so an update at or below it can never enter.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push[b] = active & in_valid[b] & (in_count[b] >= threshold) & (in_key[b] > floor_key);
    end
  end

  assign arrive = upd_valid & upd_ready;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    crete_sll_peak_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst       (rst),
      .enable    (active),
      .arrive    (arrive[b]),
      .push      (push[b]),
      .push_bin  (in_bin[b]),
      .push_count(in_count[b]),
      .pop       (pop[b]),
      .head_valid(head_valid[b]),
      .head_bin  (head_bin[b]),
      .head_count(head_count[b]),
      .ready     (upd_ready[b]),
      .empty     (queue_empty[b])
    );
  end

  // Pick the next queue head in turn
  always_comb begin
    grant = turn;
    for (int k = 3; k >= 0; k--) begin
      if (head_valid[2'(turn + 2'(k))]) begin
        grant = 2'(turn + 2'(k));
      end
    end
  end

  assign take = active & (~candidate_valid | consumed) & (|head_valid);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop[b] = take & (grant == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
    end else if (take) begin
      turn <= grant + 2'd1;
    end
  end

  // Load the candidate from the granted queue
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (take) begin
      candidate_valid <= 1'b1;
    end else if (consumed || !active) begin
      candidate_valid <= 1'b0;
    end
  end

  crete_sll_clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_bin <= head_bin[grant];
    candidate_count <= head_count[grant];
  end

  // Check the candidate's membership
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      candidate_hit[j] = candidate_valid & entry_valid[j] & (entry_bin[j] == candidate_bin);
    end
  end

  assign candidate_held = |candidate_hit;

  // Compare with the weakest entry. It is exact while its disorder bit is clear, and
  // else the candidate waits, unless it is at or below the last exact weakest entry.
  assign last_exact = ~entry_disorder[31];
  assign above_last = candidate_key > entry_key[31];
  assign above_floor = candidate_key > floor_key;

  // Decide the candidate
  assign decide = active & candidate_valid;
  assign keep_held = decide & candidate_held;
  assign place = decide & ~candidate_held & last_exact & above_last;
  assign discard = decide & ~candidate_held & (~above_floor | (last_exact & ~above_last));
  assign consumed = keep_held | place | discard;

  // Keep the last exact weakest entry as the queue filter
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      floor_key <= '0;
    end else if (last_exact) begin
      floor_key <= entry_key[31];
    end
  end

  // Hold still the entries written in this cycle
  assign pinned = candidate_hit | {place, 31'd0};

  // Compare neighbours, even pairs and odd pairs on alternate cycles
  always_comb begin
    for (int p = 0; p < 31; p++) begin
      pair_lower[p] = entry_key[p] < entry_key[p+1];
      pair_live[p] = (p[0] == odd_phase) & ~pinned[p] & ~pinned[p+1];
      pair_swap[p] = pair_live[p] & pair_lower[p];
      pair_settle[p] = pair_live[p] & ~pair_lower[p] & ~entry_disorder[p];
    end
  end

  // Alternate the phase
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      odd_phase <= 1'b0;
    end else begin
      odd_phase <= ~odd_phase;
    end
  end

  // Form each entry's next value
  always_comb begin
    next_bin = entry_bin;
    next_count = entry_count;
    next_valid = entry_valid;
    next_disorder = entry_disorder;

    // Swap or settle the live pairs
    for (int p = 0; p < 31; p++) begin
      if (pair_swap[p]) begin
        next_bin[p] = entry_bin[p+1];
        next_count[p] = entry_count[p+1];
        next_valid[p] = entry_valid[p+1];
        next_disorder[p] = entry_disorder[p+1];
        next_bin[p+1] = entry_bin[p];
        next_count[p+1] = entry_count[p];
        next_valid[p+1] = entry_valid[p];
        next_disorder[p+1] = entry_disorder[p];
      end else if (pair_settle[p]) begin
        next_disorder[p+1] = 1'b0;
      end
    end

    // Take a held bin's count without a compare. Its updates leave the bank queue in
    // arrival order and the bank's counts only grow, so the count never falls.
    for (int j = 0; j < 32; j++) begin
      if (candidate_hit[j]) begin
        next_count[j] = candidate_count;
        next_disorder[j] = 1'b1;
      end
    end

    // Replace the weakest entry
    if (place) begin
      next_bin[31] = candidate_bin;
      next_count[31] = candidate_count;
      next_valid[31] = 1'b1;
      next_disorder[31] = 1'b1;
    end

    // Clear the first entry's bit, since it is in order with whatever follows it
    next_disorder[0] = 1'b0;
  end

  // Clock an entry only when a swap, an update or a placement writes it. Its disorder
  // bit settles in other cycles too, so the bits stay on the free clock.
  for (genvar j = 0; j < 32; j++) begin : g_entry
    if (j == 0) begin : g_first
      assign entry_enable[j] = rst | clear | pair_swap[j] | candidate_hit[j];
    end else if (j == 31) begin : g_last
      assign entry_enable[j] = rst | clear | pair_swap[j-1] | candidate_hit[j] | place;
    end else begin : g_middle
      assign entry_enable[j] = rst | clear | pair_swap[j-1] | pair_swap[j] | candidate_hit[j];
    end

    crete_sll_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_enable[j]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      if (rst || clear) begin
        entry_bin[j] <= '1;
        entry_count[j] <= '0;
        entry_valid[j] <= 1'b0;
      end else begin
        entry_bin[j] <= next_bin[j];
        entry_count[j] <= next_count[j];
        entry_valid[j] <= next_valid[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_disorder <= '0;
    end else begin
      entry_disorder <= next_disorder;
    end
  end

  // Count the entries filled
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill <= 6'd0;
    end else if (place && !entry_valid[31]) begin
      fill <= fill + 6'd1;
    end
  end

  // Sequence the zone
  assign idle = ~(|in_valid) & (&queue_empty) & ~candidate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCUMULATE;
    end else begin
      case (state)
        ACCUMULATE: begin
          if (zone_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (idle) begin
            state <= RANK;
          end
        end
        RANK: begin
          if (entry_disorder == 32'd0) begin
            state <= PRESENT;
          end
        end
        PRESENT: begin
          if (list_ready) begin
            state <= CLEAR;
          end
        end
        default: begin
          state <= ACCUMULATE;
        end
      endcase
    end
  end

  // Report free only until the first update of the next zone
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      untouched <= 1'b1;
    end else if (|arrive) begin
      untouched <= 1'b0;
    end
  end

  assign zone_free = (state == ACCUMULATE) & untouched;

  // Present the ranked entries
  assign list_valid = (state == PRESENT);
  assign list_n = fill;
  assign list_bin = entry_bin;
  assign list_count = entry_count;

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

  // Extractor invariants
  no_update_outside_zone: assert property (@(posedge clk) disable iff (rst || !reset_seen) |in_valid |-> active)
    else $error("bank update while the extractor ranks or presents");

  in_place_never_lowers: assert property (@(posedge clk) disable iff (rst || !reset_seen) keep_held |-> candidate_count >= (entry_count[$clog2(candidate_hit)]))
    else $error("in-place update lowers a count");

  single_hit: assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(candidate_hit))
    else $error("candidate bin held twice");

  ranked_when_presented: assert property (@(posedge clk) disable iff (rst || !reset_seen) list_valid |-> entry_disorder == 32'd0)
    else $error("list presented out of order");

  for (genvar p = 0; p < 31; p++) begin : g_order_check
    ranked_pair: assert property (@(posedge clk) disable iff (rst || !reset_seen) list_valid |-> entry_key[p] >= entry_key[p+1])
      else $error("ranked list out of order");
  end

  // Check that each gated clock rises only with its enable or in scan
  for (genvar b = 0; b < 4; b++) begin : g_input_check
    gated_clock_when_enabled: assert property (@(posedge in_clk[b]) disable iff (!reset_seen) arrive[b] || scan_en)
      else $error("extractor input clock pulsed with its gate enable and scan_en low");
  end

  candidate_clock_when_enabled: assert property (@(posedge candidate_clk) disable iff (!reset_seen) take || scan_en)
    else $error("extractor candidate clock pulsed with its gate enable and scan_en low");

  // Check that each entry's gate is open whenever its next value differs, which the
  // gated-clock check alone can't show
  for (genvar j = 0; j < 32; j++) begin : g_entry_check
    gated_clock_when_enabled: assert property (@(posedge entry_clk[j]) disable iff (!reset_seen) entry_enable[j] || scan_en)
      else $error("extractor entry clock pulsed with its gate enable and scan_en low");

    enabled_when_written: assert property (@(posedge clk) disable iff (rst || !reset_seen) {next_bin[j], next_count[j], next_valid[j]} != {entry_bin[j], entry_count[j], entry_valid[j]} |-> entry_enable[j])
      else $error("extractor entry written with its clock gate closed");
  end

  // Count the queue cases of DR-1 and R2-2. A queue fills, an update merges into the
  // queued entry of a bin that is not held but ranks above the weakest entry, and a new
  // bin waits because the weakest entry was updated in place in the cycle before.
  logic [3:0]  queue_full;
  logic [3:0]  queue_merge;
  logic [3:0]  update_held;
  logic        weakest_updated;
  int unsigned full_queues;
  int unsigned unheld_merges;
  int unsigned eviction_races;

  for (genvar b = 0; b < 4; b++) begin : g_merge_cover
    assign queue_full[b] = g_queue[b].u_queue.used == QUEUE_DEPTH;
    assign queue_merge[b] = g_queue[b].u_queue.merge;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      update_held[b] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        update_held[b] = update_held[b] | (entry_valid[j] & (entry_bin[j] == in_bin[b]));
      end
    end
  end

  initial begin
    weakest_updated = 1'b0;
    full_queues = 0;
    unheld_merges = 0;
    eviction_races = 0;
  end

  always @(posedge clk) begin
    if (rst || !reset_seen) begin
      weakest_updated <= 1'b0;
    end else begin
      weakest_updated <= keep_held & candidate_hit[31];
      full_queues <= full_queues + $countones(queue_full);
      unheld_merges <= unheld_merges + $countones(queue_merge & ~update_held);
      if (weakest_updated && decide && !candidate_held && above_floor && !last_exact) begin
        eviction_races <= eviction_races + 1;
      end
    end
  end

  // Report the counts at each zone end, and fail at the end of a run that must reach all three
  always @(posedge clk) begin
    if (zone_done && $test$plusargs("expect_eviction_race")) begin
      $display("%m: %0d full queue cycles, %0d merged updates of bins not held, %0d eviction races", full_queues, unheld_merges, eviction_races);
    end
  end

  final begin
    if ($test$plusargs("expect_eviction_race")) begin
      reached_full_queue: assert (full_queues != 0)
        else $error("no queue filled");
      reached_unheld_merge: assert (unheld_merges != 0)
        else $error("no update merged into the queued entry of a bin that is not held");
      reached_eviction_race: assert (eviction_races != 0)
        else $error("no new bin waited on an in-place update of the weakest entry");
    end
  end

`endif

endmodule
