// Behavioural two-port SRAM model with collision corruption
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
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic        a_write;
  logic        a_read;
  logic        b_write;
  logic        b_read;
  int unsigned collisions;
  int unsigned read_count;
  int unsigned write_count;

  // Select functional or BIST pins
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  assign a_write = a_men & a_wen;
  assign a_read = a_men & a_ren & ~a_wen;
  assign b_write = b_men & b_wen;
  assign b_read = b_men & b_ren & ~b_wen;

  // Fill with garbage so that the clear is tested
  initial begin
    collisions = 0;
    read_count = 0;
    write_count = 0;
    for (int i = 0; i < 512; i++) begin
      memory[i] = $urandom;
    end
  end

  // Access both ports on one clock, as the design ties them together
  always @(posedge A_CLK) begin
    if (a_read) begin
      read_count <= read_count + 1;
      if (b_write && b_addr == a_addr) begin
        A_DOUT <= ~memory[a_addr];
        collisions <= collisions + 1;
      end else begin
        A_DOUT <= memory[a_addr];
      end
    end
    if (b_read) begin
      if (a_write && b_addr == a_addr) begin
        B_DOUT <= ~memory[b_addr];
      end else begin
        B_DOUT <= memory[b_addr];
      end
    end
    if (a_write) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end
    if (b_write) begin
      write_count <= write_count + 1;
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end
  end

endmodule
