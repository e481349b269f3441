// Crete-SLL scratch and arc linker

module crete_sll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [63:0] evt_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [7:0]  bist_din,
  input  logic [2:0]  bist_slice,
  output logic [7:0]  bist_dout
);

  localparam int LANES = 2;
  localparam int ENGINES = 1;

  // Reset regions, one stage-3 copy each
  localparam int FRONT = 0;
  localparam int VOTE = 1;
  localparam int BANK = 2;
  localparam int EXTRACTOR = 6;
  localparam int LINKER = 7;
  localparam int RESULT = 8;
  localparam int BIST = 9;
  localparam int REGIONS = 10;

  logic                port_block;
  logic [REGIONS-1:0]  region_rst;

  logic                macro_bist_en;
  logic [5:0]          macro_bist_men;
  logic                macro_bist_wen;
  logic                macro_bist_ren;
  logic [8:0]          macro_bist_addr;
  logic [63:0]         macro_bist_din;
  logic [3:0][31:0]    bank_rd_data;
  logic [63:0]         event_rd_data;
  logic [63:0]         chain_rd_data;

  logic                ev_valid;
  logic                ev_ready;
  logic [14:0]         ev_radius;
  logic [15:0]         ev_angle;
  logic                ev_strong;
  logic [7:0]          ev_amplitude;
  logic [7:0]          ev_radius_bin;
  logic                zone_start;
  logic                zone_done;
  logic                flush;
  logic [3:0]          epoch;
  logic [15:0]         zone_tag;
  logic [15:0]         ctx_origin_x;
  logic [15:0]         ctx_origin_y;
  logic [3:0]          ctx_rho_shift;
  logic [11:0]         ctx_min_count;
  logic [15:0]         strong_count;

  logic                cordic_valid;
  logic                cordic_ready;
  logic [15:0]         cordic_x;
  logic [15:0]         cordic_y;
  logic                cordic_strong;
  logic [15:0]         cordic_angle;
  logic [7:0]          cordic_amplitude;
  logic [7:0]          cordic_radius_bin;
  logic                cordic_idle;

  logic                strong_valid;
  logic                strong_ready;
  logic                weak_valid;
  logic                weak_ready;
  logic                vote_idle;
  logic [3:0]          vote_valid;
  logic [3:0][11:0]    vote_bin;
  logic [3:0][3:0]     vote_weight;
  logic [3:0]          vote_ready;

  logic [3:0]          update_valid;
  logic [3:0]          update_ready;
  logic [3:0][11:0]    update_bin;
  logic [3:0][11:0]    update_count;
  logic [3:0]          bank_idle;
  logic [3:0]          clear_done;
  logic [3:0]          saturated;
  logic [3:0]          scrub_hold;

  logic                extractor_idle;
  logic                zone_free;
  logic                list_valid;
  logic                list_ready;
  logic [5:0]          list_n;
  logic [31:0][11:0]   list_bin;
  logic [31:0][11:0]   list_count;

  logic                weak_idle;
  logic                chain_valid;
  logic                chain_ready;
  logic [63:0]         chain_word;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  crete_sll_reset_pipe #(
    .REGIONS (REGIONS)
  ) reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_block (port_block),
    .region_rst (region_rst)
  );

  crete_sll_bist_bus bist_bus (
    .clk             (clk),
    .scan_en         (scan_en),
    .port_block      (port_block),
    .rst             (region_rst[BIST]),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_slice      (bist_slice),
    .bist_dout       (bist_dout),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .bank_rd_data    (bank_rd_data),
    .event_rd_data   (event_rd_data),
    .chain_rd_data   (chain_rd_data)
  );

  crete_sll_ingress ingress (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (region_rst[FRONT]),
    .port_block     (port_block),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_radius      (ev_radius),
    .ev_angle       (ev_angle),
    .ev_strong      (ev_strong),
    .ev_amplitude   (ev_amplitude),
    .ev_radius_bin  (ev_radius_bin),
    .clear_done     (clear_done),
    .scrub_hold     (scrub_hold),
    .zone_free      (zone_free),
    .cordic_idle    (cordic_idle),
    .vote_idle      (vote_idle),
    .bank_idle      (bank_idle),
    .extractor_idle (extractor_idle),
    .weak_idle      (weak_idle),
    .zone_start     (zone_start),
    .zone_done      (zone_done),
    .flush          (flush),
    .epoch          (epoch),
    .zone_tag       (zone_tag),
    .ctx_origin_x   (ctx_origin_x),
    .ctx_origin_y   (ctx_origin_y),
    .ctx_rho_shift  (ctx_rho_shift),
    .ctx_min_count  (ctx_min_count),
    .strong_count   (strong_count)
  );

  crete_sll_cordic cordic (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (region_rst[FRONT]),
    .in_valid       (ev_valid),
    .in_ready       (ev_ready),
    .in_radius      (ev_radius),
    .in_angle       (ev_angle),
    .in_strong      (ev_strong),
    .in_amplitude   (ev_amplitude),
    .in_radius_bin  (ev_radius_bin),
    .out_valid      (cordic_valid),
    .out_ready      (cordic_ready),
    .out_x          (cordic_x),
    .out_y          (cordic_y),
    .out_strong     (cordic_strong),
    .out_angle      (cordic_angle),
    .out_amplitude  (cordic_amplitude),
    .out_radius_bin (cordic_radius_bin),
    .idle           (cordic_idle)
  );

  // Steer strong events to the vote lanes and weak ones to the linker
  assign strong_valid = cordic_valid & cordic_strong;
  assign weak_valid = cordic_valid & ~cordic_strong;
  assign cordic_ready = cordic_strong ? strong_ready : weak_ready;

  crete_sll_vote_unit #(
    .LANES (LANES)
  ) vote_unit (
    .clk           (clk),
    .rst           (region_rst[VOTE]),
    .scan_en       (scan_en),
    .ev_valid      (strong_valid),
    .ev_ready      (strong_ready),
    .ev_x          (cordic_x),
    .ev_y          (cordic_y),
    .ev_radius_bin (cordic_radius_bin),
    .ctx_origin_x  (ctx_origin_x),
    .ctx_origin_y  (ctx_origin_y),
    .ctx_rho_shift (ctx_rho_shift),
    .flush         (flush),
    .upd_valid     (vote_valid),
    .upd_bin       (vote_bin),
    .upd_weight    (vote_weight),
    .upd_ready     (vote_ready),
    .idle          (vote_idle)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    crete_sll_bank_ctrl bank (
      .clk        (clk),
      .rst        (region_rst[BANK + b]),
      .scan_en    (scan_en),
      .epoch      (epoch),
      .zone_start (zone_start),
      .req_valid  (vote_valid[b]),
      .req_ready  (vote_ready[b]),
      .req_bin    (vote_bin[b]),
      .req_weight (vote_weight[b]),
      .ext_valid  (update_valid[b]),
      .ext_ready  (update_ready[b]),
      .ext_bin    (update_bin[b]),
      .ext_count  (update_count[b]),
      .idle       (bank_idle[b]),
      .clear_done (clear_done[b]),
      .saturated  (saturated[b]),
      .scrub_hold (scrub_hold[b]),
      .bist_en    (macro_bist_en),
      .bist_men   (macro_bist_men[b]),
      .bist_wen   (macro_bist_wen),
      .bist_ren   (macro_bist_ren),
      .bist_addr  (macro_bist_addr),
      .bist_din   (macro_bist_din[31:0]),
      .rd_data    (bank_rd_data[b])
    );
  end

  crete_sll_peak_extractor peak_extractor (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (region_rst[EXTRACTOR]),
    .upd_valid  (update_valid),
    .upd_ready  (update_ready),
    .upd_bin    (update_bin),
    .upd_count  (update_count),
    .min_count  (ctx_min_count),
    .zone_done  (zone_done),
    .idle       (extractor_idle),
    .zone_free  (zone_free),
    .list_valid (list_valid),
    .list_ready (list_ready),
    .list_n     (list_n),
    .list_bin   (list_bin),
    .list_count (list_count)
  );

  crete_sll_linker #(
    .ENGINES (ENGINES)
  ) linker (
    .clk                    (clk),
    .scan_en                (scan_en),
    .rst                    (region_rst[LINKER]),
    .wk_valid               (weak_valid),
    .wk_ready               (weak_ready),
    .wk_x                   (cordic_x),
    .wk_y                   (cordic_y),
    .wk_angle               (cordic_angle),
    .wk_amp                 (cordic_amplitude),
    .wk_radius_bin          (cordic_radius_bin),
    .zone_start             (zone_start),
    .list_valid             (list_valid),
    .list_ready             (list_ready),
    .list_n                 (list_n),
    .list_bin               (list_bin),
    .list_count             (list_count),
    .zone_info_tag          (zone_tag),
    .zone_info_origin_x     (ctx_origin_x),
    .zone_info_origin_y     (ctx_origin_y),
    .zone_info_rho_shift    (ctx_rho_shift),
    .zone_info_strong_count (strong_count),
    .zone_info_saturated    (|saturated),
    .wk_idle                (weak_idle),
    .ct_valid               (chain_valid),
    .ct_ready               (chain_ready),
    .ct_word                (chain_word),
    .bist_en                (macro_bist_en),
    .bist_men               (macro_bist_men[4]),
    .bist_wen               (macro_bist_wen),
    .bist_ren               (macro_bist_ren),
    .bist_addr              (macro_bist_addr),
    .bist_din               (macro_bist_din),
    .rd_data                (event_rd_data)
  );

  crete_sll_result_queue result_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst       (region_rst[RESULT]),
    .out_block (port_block),
    .ct_valid  (chain_valid),
    .ct_ready  (chain_ready),
    .ct_word   (chain_word),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men[5]),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr[7:0]),
    .bist_din  (macro_bist_din),
    .rd_data   (chain_rd_data)
  );

endmodule
