// Chain table and result stream egress

module crete_sll_result_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        out_block,
  input  logic        ct_valid,
  output logic        ct_ready,
  input  logic [63:0] ct_word,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] rd_data
);

  localparam int SLOTS = 3;

  // Chain table
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [8:0]  stored;
  logic        write;
  logic        read;

  // Macro port, registered at the pins
  logic        port_enable;
  logic        port_write;
  logic        port_read;
  logic [7:0]  port_addr;
  logic [63:0] port_data;
  logic        macro_read;
  logic        data_read;

  // Egress buffer, whose slot 0 drives the result stream
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][63:0]  slot_data;
  logic [SLOTS-1:0]        slot_last;
  logic [1:0]              in_flight;
  logic [1:0]              occupied;
  logic                    send;
  logic                    space;
  logic [SLOTS-1:0]        shifted_valid;
  logic [SLOTS-1:0][63:0]  shifted_data;
  logic [SLOTS-1:0]        shifted_last;
  logic [SLOTS-1:0]        append;
  logic                    data_clk;
  logic                    slot_enable;
  logic                    slot_clk;

  // Take a linker word first, and read for the egress in the other cycles
  assign ct_ready = ~rst & (stored != 9'd256);
  assign write = ct_valid & ct_ready;
  assign read = ~write & (stored != 9'd0) & space;

  // Step the circular addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= 8'd0;
      read_addr <= 8'd0;
      stored <= 9'd0;
    end else begin
      if (write) begin
        write_addr <= write_addr + 8'd1;
      end
      if (read) begin
        read_addr <= read_addr + 8'd1;
      end
      stored <= stored + 9'(write) - 9'(read);
    end
  end

  // Drive the macro from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_enable <= write | read;
      port_write <= write;
      port_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      port_addr <= write_addr;
    end else begin
      port_addr <= read_addr;
    end
  end

  // Clock the write data only with a write
  crete_sll_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= ct_word;
  end

  crete_sll_sram_1p #(
    .DEPTH(256)
  ) u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (port_enable),
    .write     (port_write),
    .read      (port_read),
    .addr      (port_addr),
    .write_data(port_data),
    .read_data (rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Follow each read to the read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= 1'b0;
      data_read <= 1'b0;
    end else begin
      macro_read <= port_read;
      data_read <= macro_read;
    end
  end

  // Read only while a slot is free for every word in flight
  assign in_flight = 2'(port_read) + 2'(macro_read) + 2'(data_read);
  assign occupied = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign space = ({1'b0, occupied} + {1'b0, in_flight}) < 3'(SLOTS);

  // Shift the egress buffer on each sent word and append the read word
  assign send = slot_valid[0] & res_ready & ~out_block;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (send && k < SLOTS - 1) begin
        shifted_valid[k] = slot_valid[(k + 1) % SLOTS];
        shifted_data[k] = slot_data[(k + 1) % SLOTS];
        shifted_last[k] = slot_last[(k + 1) % SLOTS];
      end else if (send) begin
        shifted_valid[k] = 1'b0;
        shifted_data[k] = slot_data[k];
        shifted_last[k] = slot_last[k];
      end else begin
        shifted_valid[k] = slot_valid[k];
        shifted_data[k] = slot_data[k];
        shifted_last[k] = slot_last[k];
      end
      append[k] = data_read & (occupied - 2'(send) == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shifted_valid | append;
    end
  end

  // Clock the slots' words only when one is sent or a read word arrives
  assign slot_enable = send | data_read;

  crete_sll_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (append[k]) begin
        slot_data[k] <= rd_data;
        slot_last[k] <= rd_data[63:62] == 2'b11;
      end else begin
        slot_data[k] <= shifted_data[k];
        slot_last[k] <= shifted_last[k];
      end
    end
  end

  assign res_valid = slot_valid[0] & ~out_block;
  assign res_data = slot_data[0];
  assign res_last = slot_last[0] & slot_valid[0];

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

  // Queue invariants
  data_clock_when_enabled: assert property (@(posedge data_clk) disable iff (!reset_seen) write || scan_en)
    else $error("chain table data clock pulsed with its gate enable and scan_en low");

  slot_clock_when_enabled: assert property (@(posedge slot_clk) disable iff (!reset_seen) slot_enable || scan_en)
    else $error("egress slot clock pulsed with its gate enable and scan_en low");

  no_lost_word: assert property (@(posedge clk) disable iff (rst || !reset_seen) data_read |-> occupied - 2'(send) < 2'(SLOTS))
    else $error("egress buffer overflow");

`endif

endmodule
