// Hough vote lane
module crete_sll_vote_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [16:0] load_dx,
  input  logic [16:0] load_dy,
  input  logic [7:0]  load_radius_bin,
  output logic        slot_full,
  input  logic        step_load,
  input  logic        step_valid,
  input  logic        step_arc,
  input  logic [5:0]  step_index,
  input  logic [13:0] step_cos,
  input  logic [13:0] step_sin,
  input  logic [3:0]  rho_shift,
  output logic        vote_valid,
  output logic [11:0] vote_bin
);

  logic signed [16:0] slot_dx;
  logic signed [16:0] slot_dy;
  logic [7:0]         slot_radius_bin;

  logic signed [16:0] event_dx;
  logic signed [16:0] event_dy;
  logic [7:0]         event_radius_bin;
  logic               event_active;

  logic signed [29:0] rho;
  logic               rho_arc;
  logic [7:0]         rho_tag;
  logic signed [17:0] rho_coarse;
  logic signed [17:0] rho_scaled;
  logic               rho_below;
  logic               rho_above;
  logic [5:0]         rho_bin;

  // Hold the next event in the load slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 1'b0;
    end else if (load) begin
      slot_full <= 1'b1;
    end else if (step_load) begin
      slot_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_dx <= load_dx;
      slot_dy <= load_dy;
      slot_radius_bin <= load_radius_bin;
    end
  end

  // Move the slot into the event register one cycle before the first step arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      event_active <= 1'b0;
    end else if (step_load) begin
      event_active <= slot_full;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      event_dx <= slot_dx;
      event_dy <= slot_dy;
      event_radius_bin <= slot_radius_bin;
    end
  end

  // Vote only in lanes that hold an event
  always_ff @(posedge clk) begin
    if (rst) begin
      vote_valid <= 1'b0;
    end else begin
      vote_valid <= step_valid & event_active;
    end
  end

  // Multiply and add. As |d| < 2^16 and |coefficient| <= 4096, rho fits 30 bits. The tag
  // holds the radius bin on the arc step and the theta index on the others.
  always_ff @(posedge clk) begin
    rho <= 30'(event_dx * $signed(step_cos)) + 30'(event_dy * $signed(step_sin));
    rho_arc <= step_arc;
    rho_tag <= step_arc ? event_radius_bin : {2'd0, step_index};
  end

  // Floor rho to its bin and clamp
  assign rho_coarse = 18'(rho >>> 12);
  assign rho_scaled = rho_coarse >>> rho_shift;
  assign rho_below = rho_scaled < -18'sd32;
  assign rho_above = rho_scaled > 18'sd31;

  always_comb begin
    if (rho_below) begin
      rho_bin = 6'd0;
    end else if (rho_above) begin
      rho_bin = 6'd63;
    end else begin
      rho_bin = {~rho_scaled[5], rho_scaled[4:0]};
    end
  end

  // Form the bin, theta_index * 64 + rho_bin for lines and 3840 + radius_bin for arcs
  assign vote_bin = rho_arc ? {4'hf, rho_tag} : {rho_tag[5:0], rho_bin};

endmodule
