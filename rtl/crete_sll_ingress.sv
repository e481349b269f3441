// Event stream ingress and zone control

module crete_sll_ingress (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        port_block,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [63:0] evt_data,
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [14:0] ev_radius,
  output logic [15:0] ev_angle,
  output logic        ev_strong,
  output logic [7:0]  ev_amplitude,
  output logic [7:0]  ev_radius_bin,
  input  logic [3:0]  clear_done,
  input  logic [3:0]  scrub_hold,
  input  logic        zone_free,
  input  logic        cordic_idle,
  input  logic        vote_idle,
  input  logic [3:0]  bank_idle,
  input  logic        extractor_idle,
  input  logic        weak_idle,
  output logic        zone_start,
  output logic        zone_done,
  output logic        flush,
  output logic [3:0]  epoch,
  output logic [15:0] zone_tag,
  output logic [15:0] ctx_origin_x,
  output logic [15:0] ctx_origin_y,
  output logic [3:0]  ctx_rho_shift,
  output logic [11:0] ctx_min_count,
  output logic [15:0] strong_count
);

  typedef enum logic [1:0] {
    NO_ZONE  = 2'd0,
    OPEN     = 2'd1,
    DRAINING = 2'd2,
    RANKING  = 2'd3
  } zone_state_t;

  localparam logic [1:0] WORD_EVENT = 2'b00;
  localparam logic [1:0] WORD_CONFIG = 2'b01;
  localparam logic [1:0] WORD_ZONE_START = 2'b10;

  logic        ready_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic        tail_valid_q;
  logic [63:0] tail_q;

  logic [11:0] min_count_q;
  logic [3:0]  rho_shift_q;
  logic [3:0]  radius_shift_q;
  logic [15:0] origin_x_q;
  logic [15:0] origin_y_q;

  zone_state_t state_q;
  logic [11:0] ctx_min_count_q;
  logic [3:0]  ctx_rho_shift_q;
  logic [3:0]  ctx_radius_shift_q;
  logic [15:0] ctx_origin_x_q;
  logic [15:0] ctx_origin_y_q;
  logic [15:0] zone_tag_q;
  logic [3:0]  epoch_q;
  logic [15:0] strong_count_q;
  logic        zone_start_q;
  logic        zone_done_q;

  logic        clear_done_q;
  logic        start_allowed_q;
  logic        idle_q;
  logic        idle_before_q;
  logic        zone_free_q;
  logic        ranking_busy_seen_q;

  logic        push;
  logic        pop;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic [1:0]  head_type;
  logic        head_event;
  logic        head_config;
  logic        head_zone_start;
  logic        head_zone_end;
  logic        open_zone;
  logic        event_taken;
  logic        drained;
  logic        handed_over;
  logic [14:0] radius_scaled;
  logic        buffer_enable;
  logic        buffer_clk;
  logic        setting_enable;
  logic        setting_clk;

  // Accept a word while the buffer has room, never in reset or before the initial clear ends
  assign evt_ready = ready_q & ~port_block;
  assign push = evt_valid & evt_ready;

  // Decode the word at the head
  assign head_type = head_q[63:62];
  assign head_event = head_valid_q & (head_type == WORD_EVENT);
  assign head_config = head_valid_q & (head_type == WORD_CONFIG);
  assign head_zone_start = head_valid_q & (head_type == WORD_ZONE_START);
  assign head_zone_end = head_valid_q & (head_type == 2'b11);

  // Decide whether the head word leaves the buffer this cycle.
  // A zone end stays at the head until its zone has been handed over, which holds later words back.
  assign open_zone = head_zone_start & (state_q == NO_ZONE) & start_allowed_q;
  assign event_taken = ev_valid & ev_ready;
  assign drained = (state_q == DRAINING) & idle_q & idle_before_q;
  assign handed_over = (state_q == RANKING) & ranking_busy_seen_q & zone_free_q;

  always_comb begin
    pop = 1'b0;
    case (state_q)
      NO_ZONE: pop = head_event | head_config | head_zone_end | open_zone;
      OPEN: pop = event_taken | head_config | head_zone_start;
      DRAINING: pop = 1'b0;
      default: pop = handed_over;
    endcase
  end

  // Shift the two buffer entries
  always_comb begin
    head_valid_next = head_valid_q;
    tail_valid_next = tail_valid_q;
    if (pop) begin
      head_valid_next = tail_valid_q | push;
      tail_valid_next = tail_valid_q & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      ready_q <= ~tail_valid_next & clear_done_q;
    end
  end

  assign buffer_enable = push | pop;

  crete_sll_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (buffer_enable),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (pop & tail_valid_q) begin
      head_q <= tail_q;
    end else if (push & (pop | ~head_valid_q)) begin
      head_q <= evt_data;
    end
    if (push & (pop ? tail_valid_q : head_valid_q)) begin
      tail_q <= evt_data;
    end
  end

  // Take a configuration word
  assign setting_enable = rst | (head_config & pop) | open_zone;

  crete_sll_clock_gate u_setting_gate (
    .clk        (clk),
    .enable     (setting_enable),
    .test_enable(scan_en),
    .gated_clk  (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (rst) begin
      min_count_q <= 12'd1;
      rho_shift_q <= 4'd6;
      radius_shift_q <= 4'd7;
      origin_x_q <= '0;
      origin_y_q <= '0;
    end else if (head_config & pop) begin
      min_count_q <= head_q[59:48];
      rho_shift_q <= head_q[47:44];
      radius_shift_q <= head_q[43:40];
      origin_y_q <= head_q[31:16];
      origin_x_q <= head_q[15:0];
    end
  end

  // Register the status of the other units
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done_q <= 1'b0;
      start_allowed_q <= 1'b0;
      idle_q <= 1'b0;
      idle_before_q <= 1'b0;
      zone_free_q <= 1'b0;
    end else begin
      clear_done_q <= &clear_done;
      start_allowed_q <= &clear_done & ~|scrub_hold & zone_free;
      idle_q <= cordic_idle & vote_idle & &bank_idle & extractor_idle & weak_idle;
      idle_before_q <= idle_q;
      zone_free_q <= zone_free;
    end
  end

  // Step the zone controller.
  // Ranking ends only after the extractor has been seen busy with the zone and free again, so
  // a stale zone_free from before zone_done can never end it.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= NO_ZONE;
      zone_start_q <= 1'b0;
      zone_done_q <= 1'b0;
      ranking_busy_seen_q <= 1'b0;
    end else begin
      zone_start_q <= 1'b0;
      zone_done_q <= 1'b0;
      case (state_q)
        NO_ZONE: begin
          if (open_zone) begin
            state_q <= OPEN;
            zone_start_q <= 1'b1;
          end
        end
        OPEN: begin
          if (head_zone_end) begin
            state_q <= DRAINING;
          end
        end
        DRAINING: begin
          if (drained) begin
            state_q <= RANKING;
            zone_done_q <= 1'b1;
            ranking_busy_seen_q <= 1'b0;
          end
        end
        default: begin
          if (~zone_free_q) begin
            ranking_busy_seen_q <= 1'b1;
          end
          if (handed_over) begin
            state_q <= NO_ZONE;
          end
        end
      endcase
    end
  end

  // Latch the zone context and advance the epoch at zone start
  always_ff @(posedge setting_clk) begin
    if (rst) begin
      ctx_min_count_q <= 12'd1;
      ctx_rho_shift_q <= 4'd6;
      ctx_radius_shift_q <= 4'd7;
      ctx_origin_x_q <= '0;
      ctx_origin_y_q <= '0;
      zone_tag_q <= '0;
      epoch_q <= '0;
    end else if (open_zone) begin
      ctx_min_count_q <= min_count_q;
      ctx_rho_shift_q <= rho_shift_q;
      ctx_radius_shift_q <= radius_shift_q;
      ctx_origin_x_q <= origin_x_q;
      ctx_origin_y_q <= origin_y_q;
      zone_tag_q <= head_q[15:0];
      epoch_q <= epoch_q + 4'd1;
    end
  end

  // Count the zone's strong events
  always_ff @(posedge clk) begin
    if (rst | open_zone) begin
      strong_count_q <= '0;
    end else if (event_taken & ev_strong & (strong_count_q != 16'hFFFF)) begin
      strong_count_q <= strong_count_q + 16'd1;
    end
  end

  // Present the head event to the CORDIC with its radius bin
  assign radius_scaled = head_q[14:0] >> ctx_radius_shift_q;
  assign ev_valid = head_event & (state_q == OPEN);
  assign ev_radius = head_q[14:0];
  assign ev_angle = head_q[31:16];
  assign ev_strong = head_q[61];
  assign ev_amplitude = head_q[39:32];
  assign ev_radius_bin = (radius_scaled > 15'd255) ? 8'd255 : radius_scaled[7:0];

  assign zone_start = zone_start_q;
  assign zone_done = zone_done_q;
  assign flush = (state_q == DRAINING);
  assign epoch = epoch_q;
  assign zone_tag = zone_tag_q;
  assign ctx_origin_x = ctx_origin_x_q;
  assign ctx_origin_y = ctx_origin_y_q;
  assign ctx_rho_shift = ctx_rho_shift_q;
  assign ctx_min_count = ctx_min_count_q;
  assign strong_count = strong_count_q;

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

  // Check that each gated clock rises only with its enable or in scan
  buffer_clock_when_enabled: assert property (@(posedge buffer_clk) disable iff (!reset_seen) buffer_enable || scan_en)
    else $error("ingress buffer clock pulsed with its gate enable and scan_en low");

  setting_clock_when_enabled: assert property (@(posedge setting_clk) disable iff (!reset_seen) setting_enable || scan_en)
    else $error("ingress setting clock pulsed with its gate enable and scan_en low");

`endif

endmodule
