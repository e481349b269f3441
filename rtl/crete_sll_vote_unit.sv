// Hough vote unit
module crete_sll_vote_unit #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            ev_valid,
  output logic            ev_ready,
  input  logic [15:0]     ev_x,
  input  logic [15:0]     ev_y,
  input  logic [7:0]      ev_radius_bin,
  input  logic [15:0]     ctx_origin_x,
  input  logic [15:0]     ctx_origin_y,
  input  logic [3:0]      ctx_rho_shift,
  input  logic            flush,
  output logic [3:0]      upd_valid,
  output logic [3:0][11:0] upd_bin,
  output logic [3:0][3:0] upd_weight,
  input  logic [3:0]      upd_ready,
  output logic            idle
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int POINTER_BITS = $clog2(LANES);

  logic                          accept;
  logic [POINTER_BITS-1:0]       load_pointer;
  logic [16:0]                   load_dx;
  logic [16:0]                   load_dy;
  logic [LANES-1:0]              lane_load;
  logic [LANES-1:0]              slot_full;
  logic [LANES-1:0]              lane_enable;
  logic [LANES-1:0]              lane_clk;
  logic [LANES-1:0]              vote_valid;
  logic [LANES-1:0][11:0]        vote_bin;

  logic                          sweep_active;
  logic [5:0]                    next_step;
  logic                          sweep_ready;
  logic                          issue;
  logic                          stall;

  logic                          coef_valid;
  logic [PAIRS-1:0]              pair_load;
  logic [PAIRS-1:0]              pair_valid;
  logic [PAIRS-1:0]              pair_arc;
  logic [PAIRS-1:0][5:0]         pair_step;
  logic [PAIRS-1:0][13:0]        pair_cos;
  logic [PAIRS-1:0][13:0]        pair_sin;
  logic                          lane_output_valid;
  logic [1:0]                    in_flight;
  logic                          crossbar_idle;

  // Fill the load slots in turn
  assign ev_ready = ~slot_full[load_pointer];
  assign accept = ev_valid & ev_ready;
  assign load_dx = 17'($signed(ev_x)) - 17'($signed(ctx_origin_x));
  assign load_dy = 17'($signed(ev_y)) - 17'($signed(ctx_origin_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pointer <= '0;
    end else if (accept) begin
      load_pointer <= (load_pointer == POINTER_BITS'(LANES - 1)) ? '0 : load_pointer + 1'b1;
    end
  end

  // Start a sweep when every slot is full, or when the zone drains with any slot full
  assign sweep_ready = (&slot_full) | (flush & (|slot_full));
  assign issue = ~rst & ~stall & (sweep_active | sweep_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      next_step <= 6'd0;
    end else if (issue) begin
      sweep_active <= next_step != 6'd60;
      next_step <= (next_step == 6'd60) ? 6'd0 : next_step + 6'd1;
    end
  end

  // Look up the coefficients
  crete_sll_theta_table #(
    .LANES(LANES)
  ) u_theta_table (
    .clk       (clk),
    .rst       (rst),
    .issue     (issue),
    .issue_step(next_step),
    .coef_valid(coef_valid),
    .pair_load (pair_load),
    .pair_valid(pair_valid),
    .pair_arc  (pair_arc),
    .pair_step (pair_step),
    .pair_cos  (pair_cos),
    .pair_sin  (pair_sin)
  );

  // Track the steps in the lanes' vote registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_output_valid <= 1'b0;
    end else begin
      lane_output_valid <= pair_valid[0];
    end
  end

  assign in_flight = 2'(coef_valid) + 2'(pair_valid[0]) + 2'(lane_output_valid);

  // Gate each lane's clock
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_load[l] = accept & (load_pointer == POINTER_BITS'(l));
    assign lane_enable[l] = rst | lane_load[l] | pair_load[l/2] | pair_valid[l/2] | vote_valid[l];

    crete_sll_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (lane_enable[l]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[l])
    );

    crete_sll_vote_lane u_lane (
      .clk            (lane_clk[l]),
      .rst            (rst),
      .load           (lane_load[l]),
      .load_dx        (load_dx),
      .load_dy        (load_dy),
      .load_radius_bin(ev_radius_bin),
      .slot_full      (slot_full[l]),
      .step_load      (pair_load[l/2]),
      .step_valid     (pair_valid[l/2]),
      .step_arc       (pair_arc[l/2]),
      .step_index     (pair_step[l/2]),
      .step_cos       (pair_cos[l/2]),
      .step_sin       (pair_sin[l/2]),
      .rho_shift      (ctx_rho_shift),
      .vote_valid     (vote_valid[l]),
      .vote_bin       (vote_bin[l])
    );
  end

  // Merge the lanes' votes onto the banks
  crete_sll_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push_valid(vote_valid),
    .push_bin  (vote_bin),
    .in_flight (in_flight),
    .stall     (stall),
    .upd_valid (upd_valid),
    .upd_bin   (upd_bin),
    .upd_weight(upd_weight),
    .upd_ready (upd_ready),
    .idle      (crossbar_idle)
  );

  assign idle = ~|slot_full & ~sweep_active & ~coef_valid & ~pair_valid[0] & ~lane_output_valid & crossbar_idle;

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

  // Check sequencer invariants
  sweep_starts_loaded: assert property (@(posedge clk) disable iff (rst || !reset_seen) issue && next_step == 6'd0 |-> |slot_full)
    else $error("sweep started with no event loaded");

  for (genvar l = 0; l < LANES; l++) begin : g_gate_check
    gated_clock_when_enabled: assert property (@(posedge lane_clk[l]) disable iff (!reset_seen) lane_enable[l] || scan_en)
      else $error("lane %0d clock pulsed with its gate enable and scan_en low", l);
  end

`endif

endmodule
