// Theta coefficient table
module crete_sll_theta_table #(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               issue,
  input  logic [5:0]                         issue_step,
  output logic                               coef_valid,
  output logic [(LANES+1)/2-1:0]             pair_load,
  output logic [(LANES+1)/2-1:0]             pair_valid,
  output logic [(LANES+1)/2-1:0]             pair_arc,
  output logic [(LANES+1)/2-1:0][5:0]        pair_step,
  output logic [(LANES+1)/2-1:0][13:0]       pair_cos,
  output logic [(LANES+1)/2-1:0][13:0]       pair_sin
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic signed [13:0] rom_cos;
  logic signed [13:0] rom_sin;
  logic               coef_arc;
  logic [5:0]         coef_step;
  logic [13:0]        coef_cos;
  logic [13:0]        coef_sin;

  // Look up round(4096 cos) and round(4096 sin) of 3 degree steps
  always_comb begin
    case (issue_step)
      6'd0: rom_cos = 14'sd4096;
      6'd1: rom_cos = 14'sd4090;
      6'd2: rom_cos = 14'sd4074;
      6'd3: rom_cos = 14'sd4046;
      6'd4: rom_cos = 14'sd4006;
      6'd5: rom_cos = 14'sd3956;
      6'd6: rom_cos = 14'sd3896;
      6'd7: rom_cos = 14'sd3824;
      6'd8: rom_cos = 14'sd3742;
      6'd9: rom_cos = 14'sd3650;
      6'd10: rom_cos = 14'sd3547;
      6'd11: rom_cos = 14'sd3435;
      6'd12: rom_cos = 14'sd3314;
      6'd13: rom_cos = 14'sd3183;
      6'd14: rom_cos = 14'sd3044;
      6'd15: rom_cos = 14'sd2896;
      6'd16: rom_cos = 14'sd2741;
      6'd17: rom_cos = 14'sd2578;
      6'd18: rom_cos = 14'sd2408;
      6'd19: rom_cos = 14'sd2231;
      6'd20: rom_cos = 14'sd2048;
      6'd21: rom_cos = 14'sd1860;
      6'd22: rom_cos = 14'sd1666;
      6'd23: rom_cos = 14'sd1468;
      6'd24: rom_cos = 14'sd1266;
      6'd25: rom_cos = 14'sd1060;
      6'd26: rom_cos = 14'sd852;
      6'd27: rom_cos = 14'sd641;
      6'd28: rom_cos = 14'sd428;
      6'd29: rom_cos = 14'sd214;
      6'd30: rom_cos = 14'sd0;
      6'd31: rom_cos = -14'sd214;
      6'd32: rom_cos = -14'sd428;
      6'd33: rom_cos = -14'sd641;
      6'd34: rom_cos = -14'sd852;
      6'd35: rom_cos = -14'sd1060;
      6'd36: rom_cos = -14'sd1266;
      6'd37: rom_cos = -14'sd1468;
      6'd38: rom_cos = -14'sd1666;
      6'd39: rom_cos = -14'sd1860;
      6'd40: rom_cos = -14'sd2048;
      6'd41: rom_cos = -14'sd2231;
      6'd42: rom_cos = -14'sd2408;
      6'd43: rom_cos = -14'sd2578;
      6'd44: rom_cos = -14'sd2741;
      6'd45: rom_cos = -14'sd2896;
      6'd46: rom_cos = -14'sd3044;
      6'd47: rom_cos = -14'sd3183;
      6'd48: rom_cos = -14'sd3314;
      6'd49: rom_cos = -14'sd3435;
      6'd50: rom_cos = -14'sd3547;
      6'd51: rom_cos = -14'sd3650;
      6'd52: rom_cos = -14'sd3742;
      6'd53: rom_cos = -14'sd3824;
      6'd54: rom_cos = -14'sd3896;
      6'd55: rom_cos = -14'sd3956;
      6'd56: rom_cos = -14'sd4006;
      6'd57: rom_cos = -14'sd4046;
      6'd58: rom_cos = -14'sd4074;
      6'd59: rom_cos = -14'sd4090;
      default: rom_cos = 14'sd0;
    endcase
  end

  always_comb begin
    case (issue_step)
      6'd0: rom_sin = 14'sd0;
      6'd1: rom_sin = 14'sd214;
      6'd2: rom_sin = 14'sd428;
      6'd3: rom_sin = 14'sd641;
      6'd4: rom_sin = 14'sd852;
      6'd5: rom_sin = 14'sd1060;
      6'd6: rom_sin = 14'sd1266;
      6'd7: rom_sin = 14'sd1468;
      6'd8: rom_sin = 14'sd1666;
      6'd9: rom_sin = 14'sd1860;
      6'd10: rom_sin = 14'sd2048;
      6'd11: rom_sin = 14'sd2231;
      6'd12: rom_sin = 14'sd2408;
      6'd13: rom_sin = 14'sd2578;
      6'd14: rom_sin = 14'sd2741;
      6'd15: rom_sin = 14'sd2896;
      6'd16: rom_sin = 14'sd3044;
      6'd17: rom_sin = 14'sd3183;
      6'd18: rom_sin = 14'sd3314;
      6'd19: rom_sin = 14'sd3435;
      6'd20: rom_sin = 14'sd3547;
      6'd21: rom_sin = 14'sd3650;
      6'd22: rom_sin = 14'sd3742;
      6'd23: rom_sin = 14'sd3824;
      6'd24: rom_sin = 14'sd3896;
      6'd25: rom_sin = 14'sd3956;
      6'd26: rom_sin = 14'sd4006;
      6'd27: rom_sin = 14'sd4046;
      6'd28: rom_sin = 14'sd4074;
      6'd29: rom_sin = 14'sd4090;
      6'd30: rom_sin = 14'sd4096;
      6'd31: rom_sin = 14'sd4090;
      6'd32: rom_sin = 14'sd4074;
      6'd33: rom_sin = 14'sd4046;
      6'd34: rom_sin = 14'sd4006;
      6'd35: rom_sin = 14'sd3956;
      6'd36: rom_sin = 14'sd3896;
      6'd37: rom_sin = 14'sd3824;
      6'd38: rom_sin = 14'sd3742;
      6'd39: rom_sin = 14'sd3650;
      6'd40: rom_sin = 14'sd3547;
      6'd41: rom_sin = 14'sd3435;
      6'd42: rom_sin = 14'sd3314;
      6'd43: rom_sin = 14'sd3183;
      6'd44: rom_sin = 14'sd3044;
      6'd45: rom_sin = 14'sd2896;
      6'd46: rom_sin = 14'sd2741;
      6'd47: rom_sin = 14'sd2578;
      6'd48: rom_sin = 14'sd2408;
      6'd49: rom_sin = 14'sd2231;
      6'd50: rom_sin = 14'sd2048;
      6'd51: rom_sin = 14'sd1860;
      6'd52: rom_sin = 14'sd1666;
      6'd53: rom_sin = 14'sd1468;
      6'd54: rom_sin = 14'sd1266;
      6'd55: rom_sin = 14'sd1060;
      6'd56: rom_sin = 14'sd852;
      6'd57: rom_sin = 14'sd641;
      6'd58: rom_sin = 14'sd428;
      6'd59: rom_sin = 14'sd214;
      default: rom_sin = 14'sd0;
    endcase
  end

  // Register the coefficients of the issued step
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    coef_arc <= issue_step == 6'd60;
    coef_step <= issue_step;
    coef_cos <= rom_cos;
    coef_sin <= rom_sin;
  end

  // Copy the coefficients once for every two lanes to limit their fanout
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    // Flag the lanes to load their next event while the first step is in the coefficient register
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_load[p] <= 1'b0;
        pair_valid[p] <= 1'b0;
      end else begin
        pair_load[p] <= issue & (issue_step == 6'd0);
        pair_valid[p] <= coef_valid;
      end
    end

    always_ff @(posedge clk) begin
      pair_arc[p] <= coef_arc;
      pair_step[p] <= coef_step;
      pair_cos[p] <= coef_cos;
      pair_sin[p] <= coef_sin;
    end
  end

endmodule
