// Vote queues and lane-to-bank crossbar
module crete_sll_crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  // Read only by the checks, which a scan session holds off
  input  logic                   scan_en,
  input  logic [LANES-1:0]       push_valid,
  input  logic [LANES-1:0][11:0] push_bin,
  input  logic [1:0]             in_flight,
  output logic                   stall,
  output logic [3:0]             upd_valid,
  output logic [3:0][11:0]       upd_bin,
  output logic [3:0][3:0]        upd_weight,
  input  logic [3:0]             upd_ready,
  output logic                   idle
);

  localparam int DEPTH = 4;

  logic [LANES-1:0][DEPTH-1:0][11:0] entry;
  logic [LANES-1:0][2:0]             used;
  logic [LANES-1:0][2:0]             write_index;
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][11:0]            head_bin;
  logic [LANES-1:0]                  blocked;
  logic [LANES-1:0]                  match;
  logic [LANES-1:0]                  pop;
  logic [LANES-1:0]                  full_at_pop;
  logic [LANES-1:0]                  full_at_hold;
  logic [LANES-1:0]                  short_of_room;

  logic [3:0]                        winner_valid;
  logic [3:0][11:0]                  winner_bin;
  logic [3:0][3:0]                   winner_weight;
  logic [3:0]                        bank_free;

  // Queue each lane's votes, the oldest in entry 0
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    assign head_valid[l] = used[l] != 3'd0;
    assign head_bin[l] = entry[l][0];
    assign write_index[l] = used[l] - 3'(pop[l]);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [11:0] behind;

      if (i == DEPTH - 1) begin : g_last
        assign behind = entry[l][i];
      end else begin : g_inner
        assign behind = entry[l][i+1];
      end

      always_ff @(posedge clk) begin
        if (push_valid[l] && write_index[l] == 3'(i)) begin
          entry[l][i] <= push_bin[l];
        end else if (pop[l]) begin
          entry[l][i] <= behind;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        used[l] <= 3'd0;
      end else begin
        used[l] <= used[l] + 3'(push_valid[l]) - 3'(pop[l]);
      end
    end

    // Compare the room before and after a pop in parallel, so that the pop only selects.
    // The votes in flight land at the next edge at the earliest, so this cycle's pop counts as room.
    assign full_at_hold[l] = (3'(DEPTH) - used[l]) <= 3'(in_flight);
    assign full_at_pop[l] = (3'(DEPTH) - used[l] + 3'd1) <= 3'(in_flight);
    assign short_of_room[l] = pop[l] ? full_at_pop[l] : full_at_hold[l];
  end

  assign stall = |short_of_room;

  // Block a head when the lowest lane of its bank holds another bin
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic found;
      found = 1'b0;
      blocked[l] = 1'b0;
      for (int k = 0; k < l; k++) begin
        if (!found && head_valid[k] && head_bin[k][1:0] == head_bin[l][1:0]) begin
          found = 1'b1;
          blocked[l] = head_bin[k] != head_bin[l];
        end
      end
    end
  end

  // Pop every head equal to its bank's winner
  for (genvar l = 0; l < LANES; l++) begin : g_match
    assign match[l] = head_valid[l] & ~blocked[l];
    assign pop[l] = match[l] & bank_free[head_bin[l][1:0]];
  end

  // Pick the lowest-numbered lane's head for each bank and count its copies
  always_comb begin
    winner_valid = 4'd0;
    winner_bin = '0;
    winner_weight = '0;
    for (int b = 0; b < 4; b++) begin
      for (int l = LANES - 1; l >= 0; l--) begin
        if (head_valid[l] && head_bin[l][1:0] == 2'(b)) begin
          winner_valid[b] = 1'b1;
          winner_bin[b] = head_bin[l];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (match[l] && head_bin[l][1:0] == 2'(b)) begin
          winner_weight[b] = winner_weight[b] + 4'd1;
        end
      end
    end
  end

  // Register one update per bank
  assign bank_free = ~upd_valid | upd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_free[b]) begin
          upd_valid[b] <= winner_valid[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_free[b]) begin
        upd_bin[b] <= winner_bin[b];
        upd_weight[b] <= winner_weight[b];
      end
    end
  end

  assign idle = ~|head_valid & ~|upd_valid;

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

  // Check queue invariants
  for (genvar l = 0; l < LANES; l++) begin : g_check
    no_queue_overflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) push_valid[l] && !pop[l] |-> used[l] < 3'(DEPTH))
      else $error("vote queue %0d overflow", l);

    pops_with_winner: assert property (@(posedge clk) disable iff (rst || !reset_seen) match[l] |-> head_bin[l] == winner_bin[head_bin[l][1:0]])
      else $error("lane %0d pops a bin that is not its bank's winner", l);
  end

`endif

endmodule
