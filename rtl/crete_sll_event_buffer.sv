// Weak event buffer

module crete_sll_event_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        wk_valid,
  output logic        wk_ready,
  input  logic [15:0] wk_x,
  input  logic [15:0] wk_y,
  input  logic [15:0] wk_angle,
  input  logic [7:0]  wk_amp,
  input  logic [7:0]  wk_radius_bin,
  input  logic        zone_start,
  input  logic        take,
  input  logic        give_back,
  output logic [9:0]  linked_count,
  output logic [15:0] linked_dropped,
  input  logic        replay_start,
  output logic        ev_valid,
  output logic        ev_last,
  output logic [63:0] ev_data,
  output logic        wk_idle,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // Zone accounting
  logic [8:0]  write_addr;
  logic [8:0]  current_base;
  logic [9:0]  current_count;
  logic [15:0] current_dropped;
  logic [8:0]  linked_base;
  logic [9:0]  used;
  logic [9:0]  used_after_free;
  logic        zone_start_q;
  logic        accept;
  logic        store;
  logic        drop;
  logic [8:0]  next_write_addr;
  logic [8:0]  next_current_base;
  logic [9:0]  next_current_count;
  logic [15:0] next_current_dropped;
  logic [8:0]  next_linked_base;
  logic [9:0]  next_linked_count;
  logic [15:0] next_linked_dropped;

  // Replay
  logic        replay_active;
  logic [9:0]  replay_index;
  logic        replay_read;
  logic        replay_final;

  // Macro port, registered at the pins
  logic        port_enable;
  logic        port_write;
  logic        port_read;
  logic        port_last;
  logic [8:0]  port_addr;
  logic [63:0] port_data;
  logic        data_clk;
  logic        macro_read;
  logic        macro_last;

  // Take a weak event: store it, or count it dropped once the zone holds 512.
  // An event of a zone that finds the space still held by the linked zone waits. No
  // event is taken while a zone start or a pass to the linker is being applied.
  assign wk_ready = ~rst & ~zone_start & ~zone_start_q & ~take & (current_count[9] | (used != 10'd512));
  assign accept = wk_valid & wk_ready;
  assign drop = accept & current_count[9];
  assign store = accept & ~current_count[9];

  // Account the current zone, which is filled, and the linked zone, which is replayed
  always_comb begin
    next_write_addr = write_addr;
    next_current_base = current_base;
    next_current_count = current_count;
    next_current_dropped = current_dropped;
    next_linked_base = linked_base;
    next_linked_count = linked_count;
    next_linked_dropped = linked_dropped;

    // Free the linked zone's space
    if (give_back) begin
      next_linked_count = 10'd0;
    end

    // Give back the space of events left over from an abandoned zone, pass the current
    // zone to the linker, or take an event
    if (zone_start_q) begin
      next_write_addr = current_base;
      next_current_count = 10'd0;
      next_current_dropped = 16'd0;
    end else if (take) begin
      next_linked_base = current_base;
      next_linked_count = current_count;
      next_linked_dropped = current_dropped;
      next_current_base = write_addr;
      next_current_count = 10'd0;
      next_current_dropped = 16'd0;
    end else begin
      if (store) begin
        next_write_addr = write_addr + 9'd1;
        next_current_count = current_count + 10'd1;
      end
      if (drop && current_dropped != 16'hffff) begin
        next_current_dropped = current_dropped + 16'd1;
      end
    end
  end

  // Count the space in use from registered terms, so a taken event adds only an increment
  assign used_after_free = used - (give_back ? linked_count : 10'd0) - (zone_start_q ? current_count : 10'd0);

  // Apply a zone start a cycle late, while no event is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      zone_start_q <= 1'b0;
    end else begin
      zone_start_q <= zone_start;
    end
  end

  // Register the accounting
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= 9'd0;
      current_base <= 9'd0;
      current_count <= 10'd0;
      current_dropped <= 16'd0;
      linked_base <= 9'd0;
      linked_count <= 10'd0;
      linked_dropped <= 16'd0;
      used <= 10'd0;
    end else begin
      write_addr <= next_write_addr;
      current_base <= next_current_base;
      current_count <= next_current_count;
      current_dropped <= next_current_dropped;
      linked_base <= next_linked_base;
      linked_count <= next_linked_count;
      linked_dropped <= next_linked_dropped;
      used <= used_after_free + {9'd0, store};
    end
  end

  // Replay the linked zone in arrival order, in cycles that no store takes
  assign replay_read = replay_active & ~store;
  assign replay_final = replay_index == linked_count - 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_index <= 10'd0;
    end else if (replay_start) begin
      replay_active <= linked_count != 10'd0;
      replay_index <= 10'd0;
    end else if (replay_read) begin
      replay_index <= replay_index + 10'd1;
      if (replay_final) begin
        replay_active <= 1'b0;
      end
    end
  end

  // Drive the macro from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_enable <= store | replay_read;
      port_write <= store;
      port_read <= replay_read;
      port_last <= replay_read & replay_final;
    end
  end

  // Address the store first, else the next replayed entry
  always_ff @(posedge clk) begin
    if (store) begin
      port_addr <= write_addr;
    end else begin
      port_addr <= linked_base + replay_index[8:0];
    end
  end

  // Clock the write data only with a store
  crete_sll_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (store),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= {wk_x, wk_y, wk_angle, wk_radius_bin, wk_amp};
  end

  crete_sll_sram_1p #(
    .DEPTH(512)
  ) u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (port_enable),
    .write     (port_write),
    .read      (port_read),
    .addr      (port_addr),
    .write_data(port_data),
    .read_data (ev_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Mark the read data register that holds a replayed event
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= 1'b0;
      macro_last <= 1'b0;
      ev_valid <= 1'b0;
      ev_last <= 1'b0;
    end else begin
      macro_read <= port_read;
      macro_last <= port_last;
      ev_valid <= macro_read;
      ev_last <= macro_last;
    end
  end

  assign wk_idle = ~port_write;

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

  // Buffer invariants
  data_clock_when_enabled: assert property (@(posedge data_clk) disable iff (!reset_seen) store || scan_en)
    else $error("event buffer data clock pulsed with its gate enable and scan_en low");

  space_never_exceeded: assert property (@(posedge clk) disable iff (rst || !reset_seen) used <= 10'd512)
    else $error("event buffer over-committed");

  space_accounted: assert property (@(posedge clk) disable iff (rst || !reset_seen) used == current_count + linked_count)
    else $error("event buffer space out of step");

  no_start_with_events: assert property (@(posedge clk) disable iff (rst || !reset_seen) zone_start_q |-> current_count == 10'd0)
    else $error("zone start with weak events of an unlinked zone");

`endif

endmodule
