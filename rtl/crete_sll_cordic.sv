// Event position CORDIC

module crete_sll_cordic (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [14:0] in_radius,
  input  logic [15:0] in_angle,
  input  logic        in_strong,
  input  logic [7:0]  in_amplitude,
  input  logic [7:0]  in_radius_bin,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_x,
  output logic [15:0] out_y,
  output logic        out_strong,
  output logic [15:0] out_angle,
  output logic [7:0]  out_amplitude,
  output logic [7:0]  out_radius_bin,
  output logic        idle
);

  localparam logic [15:0] GAIN = 16'd39797;

  logic               busy_q;
  logic [2:0]         step_q;
  logic signed [19:0] x_q;
  logic signed [19:0] y_q;
  logic signed [17:0] z_q;
  logic               rotate_even_q;
  logic               rotate_odd_q;
  logic               rotate_strong_q;
  logic [15:0]        rotate_angle_q;
  logic [7:0]         rotate_amplitude_q;
  logic [7:0]         rotate_radius_bin_q;

  logic               gain_busy_q;
  logic [1:0]         gain_phase_q;
  logic signed [19:0] gain_x_q;
  logic signed [19:0] gain_y_q;
  logic               gain_strong_q;
  logic [15:0]        gain_angle_q;
  logic [7:0]         gain_amplitude_q;
  logic [7:0]         gain_radius_bin_q;
  logic signed [17:0] rounded_q;

  logic               out_valid_q;

  logic               last_step;
  logic               finish;
  logic               load;
  logic signed [19:0] start_magnitude;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [17:0] start_z;
  logic               start_rotate_odd;
  logic signed [17:0] start_z_next;

  logic [3:0]         shift_even;
  logic [3:0]         shift_odd;
  logic signed [17:0] atan_even;
  logic signed [17:0] atan_odd;
  logic               next_rotate_even;
  logic               next_rotate_odd;
  logic signed [19:0] x_even_shifted;
  logic signed [19:0] y_even_shifted;
  logic signed [19:0] x_mid;
  logic signed [19:0] y_mid;
  logic signed [17:0] z_mid;
  logic signed [19:0] x_odd_shifted;
  logic signed [19:0] y_odd_shifted;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [17:0] z_next;

  logic               gain_start;
  logic signed [19:0] gain_operand;
  logic signed [35:0] product;
  logic signed [15:0] clamped;
  logic               rotate_enable;
  logic               rotate_clk;
  logic               gain_enable;
  logic               gain_clk;

  // Accept while idle or on the last step of the previous event
  assign last_step = busy_q & (step_q == 3'd7);
  assign finish = last_step & ~gain_busy_q;
  assign in_ready = ~busy_q | finish;
  assign load = in_valid & in_ready;

  // Pre-rotate by quadrant
  assign start_magnitude = {3'b000, in_radius, 2'b00};

  always_comb begin
    case (in_angle[15:14])
      2'd0: begin
        start_x = start_magnitude;
        start_y = '0;
      end
      2'd1: begin
        start_x = '0;
        start_y = start_magnitude;
      end
      2'd2: begin
        start_x = -start_magnitude;
        start_y = '0;
      end
      default: begin
        start_x = '0;
        start_y = -start_magnitude;
      end
    endcase
  end

  // Start the angle one step ahead of the vector.
  // The residual angle is never negative at first, so iteration 0 always rotates forward and
  // leaves a[13:0] * 16 - 2^17, which 18 bits hold, as every later residual.
  assign start_z = {~in_angle[13], in_angle[12:0], 4'b0000};
  assign start_rotate_odd = ~start_z[17];
  assign start_z_next = start_rotate_odd ? start_z - 18'sd77376 : start_z + 18'sd77376;

  // Look up the arctangents of the next step
  assign shift_even = {step_q, 1'b0};
  assign shift_odd = {step_q, 1'b1};

  always_comb begin
    case (step_q)
      3'd0: begin
        atan_even = 18'sd40884;
        atan_odd = 18'sd20753;
      end
      3'd1: begin
        atan_even = 18'sd10417;
        atan_odd = 18'sd5213;
      end
      3'd2: begin
        atan_even = 18'sd2607;
        atan_odd = 18'sd1304;
      end
      3'd3: begin
        atan_even = 18'sd652;
        atan_odd = 18'sd326;
      end
      3'd4: begin
        atan_even = 18'sd163;
        atan_odd = 18'sd81;
      end
      3'd5: begin
        atan_even = 18'sd41;
        atan_odd = 18'sd20;
      end
      default: begin
        atan_even = 18'sd10;
        atan_odd = 18'sd5;
      end
    endcase
  end

  // Decide the rotations of the next step
  assign next_rotate_even = ~z_q[17];
  assign z_mid = next_rotate_even ? z_q - atan_even : z_q + atan_even;
  assign next_rotate_odd = ~z_mid[17];
  assign z_next = next_rotate_odd ? z_mid - atan_odd : z_mid + atan_odd;

  // Rotate by the even iteration
  assign x_even_shifted = x_q >>> shift_even;
  assign y_even_shifted = y_q >>> shift_even;
  assign x_mid = rotate_even_q ? x_q - y_even_shifted : x_q + y_even_shifted;
  assign y_mid = rotate_even_q ? y_q + x_even_shifted : y_q - x_even_shifted;

  // Rotate by the odd iteration
  assign x_odd_shifted = x_mid >>> shift_odd;
  assign y_odd_shifted = y_mid >>> shift_odd;
  assign x_next = rotate_odd_q ? x_mid - y_odd_shifted : x_mid + y_odd_shifted;
  assign y_next = rotate_odd_q ? y_mid + x_odd_shifted : y_mid - x_odd_shifted;

  // Step through the iterations
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (load) begin
      busy_q <= 1'b1;
      step_q <= '0;
    end else if (finish) begin
      busy_q <= 1'b0;
    end else if (busy_q & ~last_step) begin
      step_q <= step_q + 3'd1;
    end
  end

  // Load the start vector or rotate
  assign rotate_enable = load | (busy_q & ~last_step);

  crete_sll_clock_gate u_rotate_gate (
    .clk        (clk),
    .enable     (rotate_enable),
    .test_enable(scan_en),
    .gated_clk  (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (load) begin
      x_q <= start_x;
      y_q <= start_y;
      z_q <= start_z_next;
      rotate_even_q <= 1'b1;
      rotate_odd_q <= start_rotate_odd;
      rotate_strong_q <= in_strong;
      rotate_angle_q <= in_angle;
      rotate_amplitude_q <= in_amplitude;
      rotate_radius_bin_q <= in_radius_bin;
    end else begin
      x_q <= x_next;
      y_q <= y_next;
      z_q <= z_next;
      rotate_even_q <= next_rotate_even;
      rotate_odd_q <= next_rotate_odd;
    end
  end

  // Hand the final vector to the gain stage. The gain, rounding and output registers
  // share one gate, open at the hand-over and in the two multiply steps. A finished
  // result waits on the lanes with the gate closed.
  assign gain_enable = finish | gain_start | (gain_phase_q != 2'd0);

  crete_sll_clock_gate u_gain_gate (
    .clk        (clk),
    .enable     (gain_enable),
    .test_enable(scan_en),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (finish) begin
      gain_x_q <= x_next;
      gain_y_q <= y_next;
      gain_strong_q <= rotate_strong_q;
      gain_angle_q <= rotate_angle_q;
      gain_amplitude_q <= rotate_amplitude_q;
      gain_radius_bin_q <= rotate_radius_bin_q;
    end
  end

  // Multiply x, then y, by the inverse gain and round half up
  assign gain_start = gain_busy_q & (gain_phase_q == 2'd0) & ~out_valid_q;
  assign gain_operand = (gain_phase_q == 2'd0) ? gain_x_q : gain_y_q;
  assign product = gain_operand * $signed({1'b0, GAIN}) + 36'sd131072;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_busy_q <= 1'b0;
      gain_phase_q <= '0;
    end else if (finish) begin
      gain_busy_q <= 1'b1;
      gain_phase_q <= '0;
    end else if (gain_start) begin
      gain_phase_q <= 2'd1;
    end else if (gain_phase_q == 2'd1) begin
      gain_phase_q <= 2'd2;
    end else if (gain_phase_q == 2'd2) begin
      gain_busy_q <= 1'b0;
      gain_phase_q <= '0;
    end
  end

  always_ff @(posedge gain_clk) begin
    if (gain_start | (gain_phase_q == 2'd1)) begin
      rounded_q <= product[35:18];
    end
  end

  // Clamp to 16 bits
  always_comb begin
    if (rounded_q > 18'sd32767) begin
      clamped = 16'sd32767;
    end else if (rounded_q < -18'sd32768) begin
      clamped = -16'sd32768;
    end else begin
      clamped = rounded_q[15:0];
    end
  end

  // Hold the result until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (gain_phase_q == 2'd2) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gain_clk) begin
    if (gain_phase_q == 2'd1) begin
      out_x <= clamped;
    end
    if (gain_phase_q == 2'd2) begin
      out_y <= clamped;
      out_strong <= gain_strong_q;
      out_angle <= gain_angle_q;
      out_amplitude <= gain_amplitude_q;
      out_radius_bin <= gain_radius_bin_q;
    end
  end

  assign out_valid = out_valid_q;
  assign idle = ~busy_q & ~gain_busy_q & ~out_valid_q;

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

  // Check that each gated clock rises only with its enable or in scan
  rotate_clock_when_enabled: assert property (@(posedge rotate_clk) disable iff (!reset_seen) rotate_enable || scan_en)
    else $error("CORDIC rotation clock pulsed with its gate enable and scan_en low");

  gain_clock_when_enabled: assert property (@(posedge gain_clk) disable iff (!reset_seen) gain_enable || scan_en)
    else $error("CORDIC gain clock pulsed with its gate enable and scan_en low");

`endif

endmodule
