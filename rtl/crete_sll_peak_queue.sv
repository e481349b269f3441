// Peak extractor bank queue

module crete_sll_peak_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        enable,
  input  logic        arrive,
  input  logic        push,
  input  logic [11:0] push_bin,
  input  logic [11:0] push_count,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_bin,
  output logic [11:0] head_count,
  output logic        ready,
  output logic        empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int USED_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]         slot_valid;
  logic [DEPTH-1:0][11:0]   slot_bin;
  logic [DEPTH-1:0][11:0]   slot_count;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [USED_WIDTH-1:0]    used;

  logic [DEPTH-1:0]         match;
  logic                     merge;
  logic                     allocate;
  logic [USED_WIDTH-1:0]    used_after_push;
  logic [USED_WIDTH:0]      free_after_push;
  logic [DEPTH-1:0]         slot_enable;
  logic [DEPTH-1:0]         slot_clk;

  // Find the entry that already holds the pushed bin
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      match[k] = slot_valid[k] & (slot_bin[k] == push_bin);
    end
  end

  // Merge into that entry or take the tail. A bank's counts of one bin arrive in
  // increasing order, so the newer count is the larger.
  assign merge = push & (|match);
  assign allocate = push & ~(|match) & (used != USED_WIDTH'(DEPTH));

  // Present the head, with a merge of this cycle already applied
  assign head_valid = slot_valid[head];
  assign head_bin = slot_bin[head];
  assign head_count = (merge & match[head]) ? push_count : slot_count[head];
  assign empty = (used == '0);

  // Write the merged count or the new entry. A merged slot already holds the pushed
  // bin, so both cases write bin and count.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    assign slot_enable[k] = (merge & match[k]) | (allocate & (tail == POINTER_WIDTH'(k)));

    crete_sll_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slot_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot_bin[k] <= push_bin;
      slot_count[k] <= push_count;
    end
  end

  // Step the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (allocate) begin
        slot_valid[tail] <= 1'b1;
        tail <= (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      used <= used + USED_WIDTH'(allocate) - USED_WIDTH'(pop);
    end
  end

  // Offer the bank a transfer only while one more entry stays free behind the update
  // accepted this cycle. The pop of this cycle is left out, because it is decided late.
  assign used_after_push = used + USED_WIDTH'(allocate);
  assign free_after_push = (USED_WIDTH + 1)'(DEPTH) - {1'b0, used_after_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & (free_after_push > (USED_WIDTH + 1)'(arrive));
    end
  end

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

  // Queue invariants
  no_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) push && !(|match) |-> used != USED_WIDTH'(DEPTH))
    else $error("peak queue overflow");

  merge_never_lowers: assert property (@(posedge clk) disable iff (rst || !reset_seen) merge |-> push_count >= slot_count[$clog2(match)])
    else $error("peak queue merge lowers a count");

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot_check
    gated_clock_when_enabled: assert property (@(posedge slot_clk[k]) disable iff (!reset_seen) slot_enable[k] || scan_en)
      else $error("peak queue slot clock pulsed with its gate enable and scan_en low");
  end

  pop_from_head: assert property (@(posedge clk) disable iff (rst || !reset_seen) pop |-> head_valid)
    else $error("peak queue pop while empty");

`endif

endmodule
