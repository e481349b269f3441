// Linker test engine

module crete_sll_link_engine (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               load,
  input  logic               present,
  input  logic [11:0]        bin,
  input  logic signed [13:0] bin_cos,
  input  logic signed [13:0] bin_sin,
  input  logic [3:0]         rho_shift,
  input  logic               valid_d,
  input  logic signed [16:0] dx_d,
  input  logic signed [16:0] dy_d,
  input  logic               valid_p,
  input  logic [7:0]         radius_bin_p,
  input  logic               valid_m,
  input  logic [15:0]        x_m,
  input  logic [15:0]        y_m,
  input  logic [15:0]        angle_m,
  input  logic [7:0]         amp_m,
  output logic [9:0]         members,
  output logic [16:0]        amp_sum,
  output logic               flag,
  output logic [15:0]        extent_start,
  output logic [15:0]        extent_end
);

  logic                candidate_present;
  logic                candidate_arc;
  logic                candidate_axis_y;
  logic [5:0]          candidate_rho_bin;
  logic [7:0]          candidate_radius_bin;
  logic signed [13:0]  candidate_cos;
  logic signed [13:0]  candidate_sin;

  logic signed [29:0]  rho_p;
  logic signed [17:0]  coarse;
  logic signed [17:0]  scaled;
  logic [5:0]          rho_bin;
  logic                member_m;

  logic [15:0]         value;
  logic [15:0]         unsigned_min;
  logic [15:0]         unsigned_max;
  logic [15:0]         signed_min;
  logic [15:0]         signed_max;
  logic [15:0]         span0;
  logic [15:0]         span1;
  logic                cut;

  logic                candidate_enable;
  logic                candidate_clk;
  logic                rho_clk;
  logic                count_enable;
  logic                count_clk;

  // Load the candidate for a pass
  assign candidate_enable = rst | load;

  crete_sll_clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (candidate_enable),
    .test_enable(scan_en),
    .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (rst) begin
      candidate_present <= 1'b0;
    end else begin
      candidate_present <= present;
    end
  end

  // Decode the bin and keep its coefficients
  always_ff @(posedge candidate_clk) begin
    if (load) begin
      candidate_arc <= &bin[11:8];
      candidate_axis_y <= (bin[11:6] < 6'd15) | (bin[11:6] > 6'd45);
      candidate_rho_bin <= bin[5:0];
      candidate_radius_bin <= bin[7:0];
      candidate_cos <= bin_cos;
      candidate_sin <= bin_sin;
    end
  end

  // Project the event on the candidate's theta. With |d| < 2^16 and
  // |cos| + |sin| < 5800 the distance fits 30 bits.
  crete_sll_clock_gate u_rho_gate (
    .clk        (clk),
    .enable     (valid_d),
    .test_enable(scan_en),
    .gated_clk  (rho_clk)
  );

  always_ff @(posedge rho_clk) begin
    rho_p <= dx_d * candidate_cos + dy_d * candidate_sin;
  end

  // Floor the distance to its bin and clamp it, exactly as a vote lane does
  assign coarse = 18'(rho_p >>> 12);
  assign scaled = coarse >>> rho_shift;

  always_comb begin
    if (scaled < -18'sd32) begin
      rho_bin = 6'd0;
    end else if (scaled > 18'sd31) begin
      rho_bin = 6'd63;
    end else begin
      rho_bin = {~scaled[5], scaled[4:0]};
    end
  end

  // Test membership
  always_ff @(posedge clk) begin
    if (rst) begin
      member_m <= 1'b0;
    end else if (candidate_arc) begin
      member_m <= valid_p & candidate_present & (radius_bin_p == candidate_radius_bin);
    end else begin
      member_m <= valid_p & candidate_present & (rho_bin == candidate_rho_bin);
    end
  end

  // Choose the extent coordinate: the angle of an arc, else the line's dominant axis
  always_comb begin
    if (candidate_arc) begin
      value = angle_m;
    end else if (candidate_axis_y) begin
      value = y_m;
    end else begin
      value = x_m;
    end
  end

  // Accumulate the members
  assign count_enable = load | (valid_m & member_m);

  crete_sll_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (load) begin
      members <= 10'd0;
      amp_sum <= 17'd0;
      unsigned_min <= 16'hffff;
      unsigned_max <= 16'h0000;
      signed_min <= 16'h7fff;
      signed_max <= 16'h8000;
    end else begin
      members <= members + 10'd1;
      amp_sum <= amp_sum + {9'd0, amp_m};
      if (value < unsigned_min) begin
        unsigned_min <= value;
      end
      if (value > unsigned_max) begin
        unsigned_max <= value;
      end
      if ($signed(value) < $signed(signed_min)) begin
        signed_min <= value;
      end
      if ($signed(value) > $signed(signed_max)) begin
        signed_max <= value;
      end
    end
  end

  // Report the extent: signed for a line, the shorter of the two cuts for an arc
  assign span0 = unsigned_max - unsigned_min;
  assign span1 = signed_max - signed_min;
  assign cut = candidate_arc & (span1 < span0);

  always_comb begin
    if (members == 10'd0) begin
      extent_start = 16'd0;
      extent_end = 16'd0;
    end else if (candidate_arc && !cut) begin
      extent_start = unsigned_min;
      extent_end = unsigned_max;
    end else begin
      extent_start = signed_min;
      extent_end = signed_max;
    end
  end

  assign flag = candidate_arc ? (cut & (members != 10'd0)) : candidate_axis_y;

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

  // Engine invariants
  candidate_clock_when_enabled: assert property (@(posedge candidate_clk) disable iff (!reset_seen) candidate_enable || scan_en)
    else $error("engine candidate clock pulsed with its gate enable and scan_en low");

  rho_clock_when_enabled: assert property (@(posedge rho_clk) disable iff (!reset_seen) valid_d || scan_en)
    else $error("engine projection clock pulsed with its gate enable and scan_en low");

  count_clock_when_enabled: assert property (@(posedge count_clk) disable iff (!reset_seen) count_enable || scan_en)
    else $error("engine count clock pulsed with its gate enable and scan_en low");

  members_fit: assert property (@(posedge clk) disable iff (rst || !reset_seen) valid_m && member_m |-> members != 10'd1023)
    else $error("member count overflow");

`endif

endmodule
