// SRAM test bus

module crete_sll_bist_bus (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             port_block,
  input  logic             rst,
  input  logic             bist_en,
  input  logic [2:0]       bist_sel,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [7:0]       bist_din,
  input  logic [2:0]       bist_slice,
  output logic [7:0]       bist_dout,
  output logic             macro_bist_en,
  output logic [5:0]       macro_bist_men,
  output logic             macro_bist_wen,
  output logic             macro_bist_ren,
  output logic [8:0]       macro_bist_addr,
  output logic [63:0]      macro_bist_din,
  input  logic [3:0][31:0] bank_rd_data,
  input  logic [63:0]      event_rd_data,
  input  logic [63:0]      chain_rd_data
);

  logic        en_q;
  logic [2:0]  sel_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [7:0]  din_q;
  logic [2:0]  slice_q;
  logic [7:0]  dout_q;

  logic        rst_delay_q;
  logic        window_q;
  logic        enable_q;
  logic        enable_delay_q;
  logic        enable_settled_q;

  logic        enable_request;
  logic        access_allowed;
  logic [63:0] selected_data;

  // Register the south pins
  always_ff @(posedge clk) begin
    en_q <= bist_en;
    sel_q <= bist_sel;
    men_q <= bist_men;
    wen_q <= bist_wen;
    ren_q <= bist_ren;
    addr_q <= bist_addr;
    din_q <= bist_din;
    slice_q <= bist_slice;
  end

  // Open the window 2 cycles after the memories enter reset and close it as the pin is released.
  // The pin's release reaches stage 1 two cycles before the regions leave reset.
  always_ff @(posedge clk) begin
    rst_delay_q <= rst;
    window_q <= port_block & rst & rst_delay_q;
  end

  // Delay BIST_EN by a cycle behind the request and hold MEN low for a cycle on each side of it.
  // The macros forbid any access in the cycle before and after BIST_EN changes, so MEN may
  // rise only once the macro has seen BIST_EN high at two edges.
  assign enable_request = en_q & window_q;

  always_ff @(posedge clk) begin
    enable_q <= enable_request;
    enable_delay_q <= enable_q;
    enable_settled_q <= enable_delay_q;
  end

  assign access_allowed = enable_request & enable_q & enable_delay_q & enable_settled_q & men_q & ~scan_en;

  // Drive the macro pins, forced idle while scan shifts
  assign macro_bist_en = enable_q & ~scan_en;
  assign macro_bist_wen = wen_q;
  assign macro_bist_ren = ren_q;
  assign macro_bist_addr = addr_q;
  assign macro_bist_din = {8{din_q}};

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      macro_bist_men[m] = access_allowed & (sel_q == 3'(m));
    end
  end

  // Return one byte of the selected read-data register
  always_comb begin
    case (sel_q)
      3'd0: selected_data = {32'd0, bank_rd_data[0]};
      3'd1: selected_data = {32'd0, bank_rd_data[1]};
      3'd2: selected_data = {32'd0, bank_rd_data[2]};
      3'd3: selected_data = {32'd0, bank_rd_data[3]};
      3'd4: selected_data = event_rd_data;
      3'd5: selected_data = chain_rd_data;
      default: selected_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    dout_q <= selected_data[slice_q*8 +: 8];
  end

  assign bist_dout = dout_q;

endmodule
