// Reset pipeline

module crete_sll_reset_pipe #(
  parameter int REGIONS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               port_block,
  output logic [REGIONS-1:0] region_rst
);

  logic               stage1_q;
  logic               stage2_q;
  logic [REGIONS-1:0] stage3_q;

  // Register the pin, then fan out one copy per region.
  // These are plain pipeline flops on a synchronous reset, so scan shifts through them.
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
    stage3_q <= {REGIONS{stage2_q}};
  end

  assign port_block = stage1_q;
  assign region_rst = stage3_q;

endmodule
