// Single-port SRAM wrapper

module crete_sll_sram_1p #(
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     write,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [63:0]              write_data,
  output logic [63:0]              read_data,
  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [$clog2(DEPTH)-1:0] bist_addr,
  input  logic [63:0]              bist_din
);

  logic [63:0] macro_dout;
  logic        macro_enable;

  // Keep the macro idle while the scan chains shift
  assign macro_enable = enable & ~scan_en;

  // Write whole words, on the functional and the BIST pins alike
  if (DEPTH == 512) begin : g_512
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (addr),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_dout),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_en),
      .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({64{1'b1}})
    );
  end else begin : g_256
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (addr),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_dout),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_en),
      .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({64{1'b1}})
    );
  end

  // Register the read data at the macro pins, with nothing in front, for the read margin
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
