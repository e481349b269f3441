// Weak event linker

module crete_sll_linker #(
  parameter int ENGINES = 2
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              wk_valid,
  output logic              wk_ready,
  input  logic [15:0]       wk_x,
  input  logic [15:0]       wk_y,
  input  logic [15:0]       wk_angle,
  input  logic [7:0]        wk_amp,
  input  logic [7:0]        wk_radius_bin,
  input  logic              zone_start,
  input  logic              list_valid,
  output logic              list_ready,
  input  logic [5:0]        list_n,
  input  logic [31:0][11:0] list_bin,
  input  logic [31:0][11:0] list_count,
  input  logic [15:0]       zone_info_tag,
  input  logic [15:0]       zone_info_origin_x,
  input  logic [15:0]       zone_info_origin_y,
  input  logic [3:0]        zone_info_rho_shift,
  input  logic [15:0]       zone_info_strong_count,
  input  logic              zone_info_saturated,
  output logic              wk_idle,
  output logic              ct_valid,
  input  logic              ct_ready,
  output logic [63:0]       ct_word,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [63:0]       bist_din,
  output logic [63:0]       rd_data
);

  localparam int ENGINE_WIDTH = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    CANDIDATES,
    HANDOFF,
    LOAD,
    REPLAY,
    CHAINS,
    SUMMARY
  } state_t;

  state_t state;

  // Zone under linking
  logic [31:0][11:0] candidate_bin;
  logic [5:0]        zone_n;
  logic [15:0]       zone_tag;
  logic [15:0]       zone_origin_x;
  logic [15:0]       zone_origin_y;
  logic [3:0]        zone_rho_shift;
  logic [15:0]       zone_strong_count;
  logic              zone_saturated;
  logic [9:0]        linked_count;
  logic [15:0]       linked_dropped;

  // Sequencing
  logic [5:0]              rank;
  logic [5:0]              pass_base;
  logic [ENGINE_WIDTH-1:0] engine;
  logic [ENGINE_WIDTH-1:0] engine_pick;
  logic                    chain_b;
  logic                    take;
  logic                    give_back;
  logic                    replay_start;
  logic [4:0]              pick;
  logic [11:0]             rank_bin;
  logic signed [13:0]      rank_cos;
  logic signed [13:0]      rank_sin;
  logic [11:0]             rank_count;
  logic [5:0]              engine_rank;
  logic                    slot_free;
  logic                    emit;
  logic [63:0]             word;

  // Replayed events
  logic                     ev_valid;
  logic                     ev_last;
  logic [63:0]              ev_data;
  logic                     valid_d;
  logic                     last_d;
  logic signed [16:0]       dx_d;
  logic signed [16:0]       dy_d;
  logic [7:0]               radius_bin_d;
  logic [15:0]              x_d;
  logic [15:0]              y_d;
  logic [15:0]              angle_d;
  logic [7:0]               amp_d;
  logic                     valid_p;
  logic                     last_p;
  logic [7:0]               radius_bin_p;
  logic [15:0]              x_p;
  logic [15:0]              y_p;
  logic [15:0]              angle_p;
  logic [7:0]               amp_p;
  logic                     valid_m;
  logic                     last_m;
  logic [15:0]              x_m;
  logic [15:0]              y_m;
  logic [15:0]              angle_m;
  logic [7:0]               amp_m;
  logic                     pass_done;

  // Engines
  logic [ENGINES-1:0]       load;
  logic [ENGINES-1:0][9:0]  members;
  logic [ENGINES-1:0][16:0] amp_sum;
  logic [ENGINES-1:0]       flag;
  logic [ENGINES-1:0][15:0] extent_start;
  logic [ENGINES-1:0][15:0] extent_end;

  // Gated clocks
  logic                     zone_clk;
  logic                     replay_enable;
  logic                     replay_clk;
  logic                     word_clk;

  crete_sll_event_buffer u_event_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .wk_valid      (wk_valid),
    .wk_ready      (wk_ready),
    .wk_x          (wk_x),
    .wk_y          (wk_y),
    .wk_angle      (wk_angle),
    .wk_amp        (wk_amp),
    .wk_radius_bin (wk_radius_bin),
    .zone_start    (zone_start),
    .take          (take),
    .give_back     (give_back),
    .linked_count  (linked_count),
    .linked_dropped(linked_dropped),
    .replay_start  (replay_start),
    .ev_valid      (ev_valid),
    .ev_last       (ev_last),
    .ev_data       (ev_data),
    .wk_idle       (wk_idle),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din)
  );

  assign rd_data = ev_data;

  // Take the zone in the cycle after its list is offered. The list stays offered while
  // the candidate words are written, and is released after them.
  assign take = (state == TAKE);
  assign list_ready = (state == HANDOFF);

  // Copy the bins and the zone context
  crete_sll_clock_gate u_zone_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    candidate_bin <= list_bin;
    zone_n <= list_n;
    zone_tag <= zone_info_tag;
    zone_origin_x <= zone_info_origin_x;
    zone_origin_y <= zone_info_origin_y;
    zone_rho_shift <= zone_info_rho_shift;
    zone_strong_count <= zone_info_strong_count;
    zone_saturated <= zone_info_saturated;
  end

  // Select the candidate of a rank
  assign engine_rank = pass_base + 6'(engine);
  assign pick = (state == CANDIDATES) ? rank[4:0] : engine_rank[4:0];
  assign rank_bin = candidate_bin[pick];
  assign rank_count = list_count[pick];

  // Look up the coefficients of the candidate that an engine loads
  crete_sll_link_coeff u_coeff (
    .theta    (rank_bin[11:6]),
    .cos_value(rank_cos),
    .sin_value(rank_sin)
  );

  // Follow the replayed events through the engines' stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= 1'b0;
      last_d <= 1'b0;
      valid_p <= 1'b0;
      last_p <= 1'b0;
      valid_m <= 1'b0;
      last_m <= 1'b0;
    end else begin
      valid_d <= ev_valid;
      last_d <= ev_valid & ev_last;
      valid_p <= valid_d;
      last_p <= last_d;
      valid_m <= valid_p;
      last_m <= last_p;
    end
  end

  // Offset the replayed events to the zone origin, and delay their fields. The stages
  // shift while any of them holds a valid event, and a field is read only when its own
  // stage is valid. One gate keeps the stage-to-stage hold ends on one branch.
  assign replay_enable = ev_valid | valid_d | valid_p;

  crete_sll_clock_gate u_replay_gate (
    .clk        (clk),
    .enable     (replay_enable),
    .test_enable(scan_en),
    .gated_clk  (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    dx_d <= {ev_data[63], ev_data[63:48]} - {zone_origin_x[15], zone_origin_x};
    dy_d <= {ev_data[47], ev_data[47:32]} - {zone_origin_y[15], zone_origin_y};
    x_d <= ev_data[63:48];
    y_d <= ev_data[47:32];
    angle_d <= ev_data[31:16];
    radius_bin_d <= ev_data[15:8];
    amp_d <= ev_data[7:0];
  end

  always_ff @(posedge replay_clk) begin
    x_p <= x_d;
    y_p <= y_d;
    angle_p <= angle_d;
    radius_bin_p <= radius_bin_d;
    amp_p <= amp_d;
  end

  always_ff @(posedge replay_clk) begin
    x_m <= x_p;
    y_m <= y_p;
    angle_m <= angle_p;
    amp_m <= amp_p;
  end

  // Test engines, one candidate each per pass
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign load[e] = (state == LOAD) & (engine == ENGINE_WIDTH'(e));

    crete_sll_link_engine u_engine (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst         (rst),
      .load        (load[e]),
      .present     (engine_rank < zone_n),
      .bin         (rank_bin),
      .bin_cos     (rank_cos),
      .bin_sin     (rank_sin),
      .rho_shift   (zone_rho_shift),
      .valid_d     (valid_d),
      .dx_d        (dx_d),
      .dy_d        (dy_d),
      .valid_p     (valid_p),
      .radius_bin_p(radius_bin_p),
      .valid_m     (valid_m),
      .x_m         (x_m),
      .y_m         (y_m),
      .angle_m     (angle_m),
      .amp_m       (amp_m),
      .members     (members[e]),
      .amp_sum     (amp_sum[e]),
      .flag        (flag[e]),
      .extent_start(extent_start[e]),
      .extent_end  (extent_end[e])
    );
  end

  // Finish a pass once its last event has been counted
  assign pass_done = (linked_count == 10'd0) | last_m;

  // Read the results of the engine in turn. With one engine its counter never leaves 0,
  // so the index is tied to 0 and no out-of-range read appears to a formal check.
  assign engine_pick = (ENGINES > 1) ? engine : ENGINE_WIDTH'(0);

  // Form the next result word
  always_comb begin
    case (state)
      CANDIDATES: begin
        word = {2'b00, rank[4:0], &rank_bin[11:8], rank_bin, rank_count, zone_tag, 16'd0};
      end
      CHAINS: begin
        if (chain_b) begin
          word = {2'b10, engine_rank[4:0], &rank_bin[11:8], 24'd0, extent_end[engine_pick], extent_start[engine_pick]};
        end else begin
          word = {2'b01, engine_rank[4:0], &rank_bin[11:8], rank_bin, members[engine_pick], amp_sum[engine_pick], flag[engine_pick], 16'd0};
        end
      end
      default: begin
        word = {2'b11, zone_tag, zone_strong_count, linked_count, linked_dropped, 1'b0, ~zone_n[5], linked_dropped != 16'd0, zone_saturated};
      end
    endcase
  end

  // Hold each word until the chain table takes it
  assign slot_free = ~ct_valid | ct_ready;
  assign emit = slot_free & (((state == CANDIDATES) & (rank != zone_n)) | (state == CHAINS) | (state == SUMMARY));

  always_ff @(posedge clk) begin
    if (rst) begin
      ct_valid <= 1'b0;
    end else if (emit) begin
      ct_valid <= 1'b1;
    end else if (ct_ready) begin
      ct_valid <= 1'b0;
    end
  end

  crete_sll_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ct_word <= word;
  end

  // Step through the zone
  assign replay_start = (state == LOAD) & (engine == ENGINE_WIDTH'(ENGINES - 1));
  assign give_back = (state == SUMMARY) & emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      rank <= 6'd0;
      pass_base <= 6'd0;
      engine <= '0;
      chain_b <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          rank <= 6'd0;
          pass_base <= 6'd0;
          engine <= '0;
          chain_b <= 1'b0;
          if (list_valid) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= CANDIDATES;
        end
        CANDIDATES: begin
          if (rank == zone_n) begin
            state <= HANDOFF;
          end else if (emit) begin
            rank <= rank + 6'd1;
          end
        end
        HANDOFF: begin
          if (zone_n == 6'd0) begin
            state <= SUMMARY;
          end else begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (engine == ENGINE_WIDTH'(ENGINES - 1)) begin
            engine <= '0;
            state <= REPLAY;
          end else begin
            engine <= engine + 1'b1;
          end
        end
        REPLAY: begin
          if (pass_done) begin
            state <= CHAINS;
          end
        end
        CHAINS: begin
          if (emit) begin
            chain_b <= ~chain_b;
            if (chain_b) begin
              if (engine_rank + 6'd1 >= zone_n) begin
                state <= SUMMARY;
              end else if (engine == ENGINE_WIDTH'(ENGINES - 1)) begin
                engine <= '0;
                pass_base <= pass_base + 6'(ENGINES);
                state <= LOAD;
              end else begin
                engine <= engine + 1'b1;
              end
            end
          end
        end
        default: begin
          if (emit) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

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

  // Linker invariants
  rank_in_range: assert property (@(posedge clk) disable iff (rst || !reset_seen) state == CHAINS |-> engine_rank < zone_n)
    else $error("chain word for a missing candidate");

  zone_clock_when_enabled: assert property (@(posedge zone_clk) disable iff (!reset_seen) take || scan_en)
    else $error("linker zone clock pulsed with its gate enable and scan_en low");

  replay_clock_when_enabled: assert property (@(posedge replay_clk) disable iff (!reset_seen) replay_enable || scan_en)
    else $error("linker replay clock pulsed with its gate enable and scan_en low");

  word_clock_when_enabled: assert property (@(posedge word_clk) disable iff (!reset_seen) emit || scan_en)
    else $error("linker word clock pulsed with its gate enable and scan_en low");

  list_held_while_read: assert property (@(posedge clk) disable iff (rst || !reset_seen) state == CANDIDATES |-> list_valid)
    else $error("candidate list withdrawn before the hand-off");

`endif

endmodule
