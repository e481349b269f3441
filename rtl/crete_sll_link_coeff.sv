// Linker theta coefficients

module crete_sll_link_coeff (
  input  logic [5:0]         theta,
  output logic signed [13:0] cos_value,
  output logic signed [13:0] sin_value
);

  // Look up round(4096 cos) and round(4096 sin) of theta x 3 degrees, halves away from zero
  always_comb begin
    case (theta)
      6'd0: begin
        cos_value = 14'sd4096;
        sin_value = 14'sd0;
      end
      6'd1: begin
        cos_value = 14'sd4090;
        sin_value = 14'sd214;
      end
      6'd2: begin
        cos_value = 14'sd4074;
        sin_value = 14'sd428;
      end
      6'd3: begin
        cos_value = 14'sd4046;
        sin_value = 14'sd641;
      end
      6'd4: begin
        cos_value = 14'sd4006;
        sin_value = 14'sd852;
      end
      6'd5: begin
        cos_value = 14'sd3956;
        sin_value = 14'sd1060;
      end
      6'd6: begin
        cos_value = 14'sd3896;
        sin_value = 14'sd1266;
      end
      6'd7: begin
        cos_value = 14'sd3824;
        sin_value = 14'sd1468;
      end
      6'd8: begin
        cos_value = 14'sd3742;
        sin_value = 14'sd1666;
      end
      6'd9: begin
        cos_value = 14'sd3650;
        sin_value = 14'sd1860;
      end
      6'd10: begin
        cos_value = 14'sd3547;
        sin_value = 14'sd2048;
      end
      6'd11: begin
        cos_value = 14'sd3435;
        sin_value = 14'sd2231;
      end
      6'd12: begin
        cos_value = 14'sd3314;
        sin_value = 14'sd2408;
      end
      6'd13: begin
        cos_value = 14'sd3183;
        sin_value = 14'sd2578;
      end
      6'd14: begin
        cos_value = 14'sd3044;
        sin_value = 14'sd2741;
      end
      6'd15: begin
        cos_value = 14'sd2896;
        sin_value = 14'sd2896;
      end
      6'd16: begin
        cos_value = 14'sd2741;
        sin_value = 14'sd3044;
      end
      6'd17: begin
        cos_value = 14'sd2578;
        sin_value = 14'sd3183;
      end
      6'd18: begin
        cos_value = 14'sd2408;
        sin_value = 14'sd3314;
      end
      6'd19: begin
        cos_value = 14'sd2231;
        sin_value = 14'sd3435;
      end
      6'd20: begin
        cos_value = 14'sd2048;
        sin_value = 14'sd3547;
      end
      6'd21: begin
        cos_value = 14'sd1860;
        sin_value = 14'sd3650;
      end
      6'd22: begin
        cos_value = 14'sd1666;
        sin_value = 14'sd3742;
      end
      6'd23: begin
        cos_value = 14'sd1468;
        sin_value = 14'sd3824;
      end
      6'd24: begin
        cos_value = 14'sd1266;
        sin_value = 14'sd3896;
      end
      6'd25: begin
        cos_value = 14'sd1060;
        sin_value = 14'sd3956;
      end
      6'd26: begin
        cos_value = 14'sd852;
        sin_value = 14'sd4006;
      end
      6'd27: begin
        cos_value = 14'sd641;
        sin_value = 14'sd4046;
      end
      6'd28: begin
        cos_value = 14'sd428;
        sin_value = 14'sd4074;
      end
      6'd29: begin
        cos_value = 14'sd214;
        sin_value = 14'sd4090;
      end
      6'd30: begin
        cos_value = 14'sd0;
        sin_value = 14'sd4096;
      end
      6'd31: begin
        cos_value = -14'sd214;
        sin_value = 14'sd4090;
      end
      6'd32: begin
        cos_value = -14'sd428;
        sin_value = 14'sd4074;
      end
      6'd33: begin
        cos_value = -14'sd641;
        sin_value = 14'sd4046;
      end
      6'd34: begin
        cos_value = -14'sd852;
        sin_value = 14'sd4006;
      end
      6'd35: begin
        cos_value = -14'sd1060;
        sin_value = 14'sd3956;
      end
      6'd36: begin
        cos_value = -14'sd1266;
        sin_value = 14'sd3896;
      end
      6'd37: begin
        cos_value = -14'sd1468;
        sin_value = 14'sd3824;
      end
      6'd38: begin
        cos_value = -14'sd1666;
        sin_value = 14'sd3742;
      end
      6'd39: begin
        cos_value = -14'sd1860;
        sin_value = 14'sd3650;
      end
      6'd40: begin
        cos_value = -14'sd2048;
        sin_value = 14'sd3547;
      end
      6'd41: begin
        cos_value = -14'sd2231;
        sin_value = 14'sd3435;
      end
      6'd42: begin
        cos_value = -14'sd2408;
        sin_value = 14'sd3314;
      end
      6'd43: begin
        cos_value = -14'sd2578;
        sin_value = 14'sd3183;
      end
      6'd44: begin
        cos_value = -14'sd2741;
        sin_value = 14'sd3044;
      end
      6'd45: begin
        cos_value = -14'sd2896;
        sin_value = 14'sd2896;
      end
      6'd46: begin
        cos_value = -14'sd3044;
        sin_value = 14'sd2741;
      end
      6'd47: begin
        cos_value = -14'sd3183;
        sin_value = 14'sd2578;
      end
      6'd48: begin
        cos_value = -14'sd3314;
        sin_value = 14'sd2408;
      end
      6'd49: begin
        cos_value = -14'sd3435;
        sin_value = 14'sd2231;
      end
      6'd50: begin
        cos_value = -14'sd3547;
        sin_value = 14'sd2048;
      end
      6'd51: begin
        cos_value = -14'sd3650;
        sin_value = 14'sd1860;
      end
      6'd52: begin
        cos_value = -14'sd3742;
        sin_value = 14'sd1666;
      end
      6'd53: begin
        cos_value = -14'sd3824;
        sin_value = 14'sd1468;
      end
      6'd54: begin
        cos_value = -14'sd3896;
        sin_value = 14'sd1266;
      end
      6'd55: begin
        cos_value = -14'sd3956;
        sin_value = 14'sd1060;
      end
      6'd56: begin
        cos_value = -14'sd4006;
        sin_value = 14'sd852;
      end
      6'd57: begin
        cos_value = -14'sd4046;
        sin_value = 14'sd641;
      end
      6'd58: begin
        cos_value = -14'sd4074;
        sin_value = 14'sd428;
      end
      6'd59: begin
        cos_value = -14'sd4090;
        sin_value = 14'sd214;
      end
      default: begin
        cos_value = 14'sd0;
        sin_value = 14'sd0;
      end
    endcase
  end

endmodule
