// Dual-port 512x32 SRAM model

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] a_read_data = '0;
  logic [31:0] b_read_data = '0;

  // select functional or BIST pins
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  wire a_write = a_men & a_wen;
  wire a_read = a_men & a_ren & ~a_wen;
  wire b_write = b_men & b_wen;
  wire b_read = b_men & b_ren & ~b_wen;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // fill with a fixed pattern so that a missing clear shows
  initial begin
    logic [31:0] seed;
    seed = 32'h2545_f491;
    for (int i = 0; i < 512; i++) begin
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      memory[i] = seed;
    end
  end

  // The datasheet leaves a read undefined when the other port writes the same
  // address on the same edge. Return the inverted word so that any use shows.
  always @(posedge a_clock) begin
    if (a_write) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end
    if (a_read) begin
      if (b_write && b_addr == a_addr) begin
        a_read_data <= ~memory[a_addr];
      end else begin
        a_read_data <= memory[a_addr];
      end
    end else if (a_write && a_ren) begin
      a_read_data <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end
  end

  always @(posedge b_clock) begin
    if (b_write) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end
    if (b_read) begin
      if (a_write && a_addr == b_addr) begin
        b_read_data <= ~memory[b_addr];
      end else begin
        b_read_data <= memory[b_addr];
      end
    end else if (b_write && b_ren) begin
      b_read_data <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end
  end

  // Check the BIST switching rule once a port has been idle for two edges,
  // so that the random state before the reset has acted is not judged.
  logic [1:0] a_enable_history = '0;
  logic [1:0] b_enable_history = '0;
  logic       a_access_before = 1'b0;
  logic       b_access_before = 1'b0;
  logic [1:0] a_idle_history = '0;
  logic [1:0] b_idle_history = '0;
  logic       a_armed = 1'b0;
  logic       b_armed = 1'b0;

  always @(posedge A_BIST_CLK) begin
    if (a_armed && ((A_BIST_EN != a_enable_history[0] && (a_access_before || a_read || a_write)) || (a_enable_history[0] != a_enable_history[1] && (a_read || a_write)))) begin
      $error("%m: port A accessed within one cycle of A_BIST_EN changing");
    end
    a_enable_history <= {a_enable_history[0], A_BIST_EN};
    a_access_before <= a_read | a_write;
    a_idle_history <= {a_idle_history[0], !A_BIST_EN && !a_read && !a_write};
    if (a_idle_history == 2'b11) begin
      a_armed <= 1'b1;
    end
  end

  always @(posedge B_BIST_CLK) begin
    if (b_armed && ((B_BIST_EN != b_enable_history[0] && (b_access_before || b_read || b_write)) || (b_enable_history[0] != b_enable_history[1] && (b_read || b_write)))) begin
      $error("%m: port B accessed within one cycle of B_BIST_EN changing");
    end
    b_enable_history <= {b_enable_history[0], B_BIST_EN};
    b_access_before <= b_read | b_write;
    b_idle_history <= {b_idle_history[0], !B_BIST_EN && !b_read && !b_write};
    if (b_idle_history == 2'b11) begin
      b_armed <= 1'b1;
    end
  end

endmodule
