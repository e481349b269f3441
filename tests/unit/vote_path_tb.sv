// Vote unit and bank controllers together
module vote_path_tb;

  parameter int LANES = 4;

  typedef struct {
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0]  radius_bin;
  } event_t;

  logic             clk;
  logic             rst;
  logic             ev_valid;
  logic             ev_ready;
  logic [15:0]      ev_x;
  logic [15:0]      ev_y;
  logic [7:0]       ev_radius_bin;
  logic [15:0]      ctx_origin_x;
  logic [15:0]      ctx_origin_y;
  logic [3:0]       ctx_rho_shift;
  logic             flush;
  logic [3:0]       upd_valid;
  logic [3:0][11:0] upd_bin;
  logic [3:0][3:0]  upd_weight;
  logic [3:0]       upd_ready;
  logic             vote_idle;
  logic [3:0]       epoch;
  logic             zone_start;
  logic [3:0]       ext_valid;
  logic [3:0]       ext_ready;
  logic [3:0][11:0] ext_bin;
  logic [3:0][11:0] ext_count;
  logic [3:0]       bank_idle;
  logic [3:0]       clear_done;
  logic [3:0]       saturated;
  logic [3:0]       scrub_hold;
  logic [3:0][31:0] rd_data;

  crete_sll_vote_unit #(
    .LANES(LANES)
  ) u_vote_unit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_x         (ev_x),
    .ev_y         (ev_y),
    .ev_radius_bin(ev_radius_bin),
    .ctx_origin_x (ctx_origin_x),
    .ctx_origin_y (ctx_origin_y),
    .ctx_rho_shift(ctx_rho_shift),
    .flush        (flush),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin),
    .upd_weight   (upd_weight),
    .upd_ready    (upd_ready),
    .idle         (vote_idle)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    crete_sll_bank_ctrl u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .epoch     (epoch),
      .zone_start(zone_start),
      .req_valid (upd_valid[b]),
      .req_ready (upd_ready[b]),
      .req_bin   (upd_bin[b]),
      .req_weight(upd_weight[b]),
      .ext_valid (ext_valid[b]),
      .ext_ready (ext_ready[b]),
      .ext_bin   (ext_bin[b]),
      .ext_count (ext_count[b]),
      .idle      (bank_idle[b]),
      .clear_done(clear_done[b]),
      .saturated (saturated[b]),
      .scrub_hold(scrub_hold[b]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (9'd0),
      .bist_din  (32'd0),
      .rd_data   (rd_data[b])
    );
  end

  int          errors;
  int          cycle;
  int          ready_mode;
  logic        have_event;
  event_t      current;
  event_t      event_q [$];
  int          reference [4096];
  int          last_count [4096];
  int          events_sent;
  int          updates_seen;
  int          cos_table [60];
  int          sin_table [60];

  initial begin
    clk = 1'b0;
    forever #4.25 clk = ~clk;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int round_away(input real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic void build_table();
    for (int i = 0; i < 60; i++) begin
      real angle;
      angle = 3.0 * i * 3.14159265358979323846 / 180.0;
      cos_table[i] = round_away(4096.0 * $cos(angle));
      sin_table[i] = round_away(4096.0 * $sin(angle));
    end
  endfunction

  function automatic void reference_votes(input event_t e);
    longint dx;
    longint dy;
    dx = longint'($signed(e.x)) - longint'($signed(ctx_origin_x));
    dy = longint'($signed(e.y)) - longint'($signed(ctx_origin_y));
    for (int i = 0; i < 60; i++) begin
      longint scaled;
      int rho_bin;
      scaled = (dx * cos_table[i] + dy * sin_table[i]) >>> (12 + ctx_rho_shift);
      rho_bin = (scaled < -32) ? 0 : ((scaled > 31) ? 63 : int'(scaled) + 32);
      reference[i * 64 + rho_bin]++;
    end
    reference[3840 + int'(e.radius_bin)]++;
  endfunction

  // Drive events and the extractor side, then score the handshakes
  always @(negedge clk) begin
    cycle++;
    if (!have_event && event_q.size() != 0) begin
      current = event_q.pop_front();
      have_event = 1'b1;
    end
    ev_valid = have_event;
    ev_x = current.x;
    ev_y = current.y;
    ev_radius_bin = current.radius_bin;
    for (int b = 0; b < 4; b++) begin
      case (ready_mode)
        0: ext_ready[b] = 1'b1;
        1: ext_ready[b] = ($urandom_range(0, 3) != 0);
        default: ext_ready[b] = (((cycle + 11 * b) % 50) >= 30);
      endcase
    end
    #1;
    if (!rst) begin
      if (ev_valid && ev_ready) begin
        reference_votes(current);
        events_sent++;
        have_event = 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        if (ext_valid[b] && ext_ready[b]) begin
          int bin;
          bin = int'(ext_bin[b]);
          if (ext_bin[b][1:0] != 2'(b)) begin
            fail($sformatf("bank %0d reported bin %0d", b, bin));
          end
          if (int'(ext_count[b]) <= last_count[bin] && last_count[bin] != 4095) begin
            fail($sformatf("bin %0d went from %0d to %0d", bin, last_count[bin], ext_count[b]));
          end
          last_count[bin] = int'(ext_count[b]);
          updates_seen++;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_zone();
    while (|scrub_hold) begin
      @(negedge clk);
    end
    epoch = epoch + 4'd1;
    zone_start = 1'b1;
    for (int i = 0; i < 4096; i++) begin
      reference[i] = 0;
      last_count[i] = 0;
    end
    @(negedge clk);
    zone_start = 1'b0;
  endtask

  // Drain the zone and compare every bin's final count
  task automatic finish_zone(input string label);
    int guard;
    int mismatches;
    logic expected_saturated;
    while (event_q.size() != 0 || have_event) begin
      @(negedge clk);
    end
    flush = 1'b1;
    guard = 0;
    while (!(vote_idle && &bank_idle) && guard < 300000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 300000) begin
      fail($sformatf("%s: never drained", label));
    end
    flush = 1'b0;
    mismatches = 0;
    expected_saturated = 1'b0;
    for (int bin = 0; bin < 4096; bin++) begin
      int expected;
      expected = (reference[bin] > 4095) ? 4095 : reference[bin];
      if (expected == 4095) begin
        expected_saturated = 1'b1;
      end
      if (last_count[bin] != expected) begin
        if (mismatches < 5) begin
          fail($sformatf("%s: bin %0d ended at %0d, expected %0d", label, bin, last_count[bin], expected));
        end
        mismatches++;
      end
    end
    if ((|saturated) != expected_saturated) begin
      fail($sformatf("%s: saturated flags %b", label, saturated));
    end
    $display("vote_path_tb: %s: %0d events, %0d updates", label, events_sent, updates_seen);
  endtask

  task automatic random_events(input int count);
    for (int i = 0; i < count; i++) begin
      event_t e;
      e.x = 16'($urandom_range(0, 65535));
      e.y = 16'($urandom_range(0, 65535));
      e.radius_bin = 8'($urandom_range(0, 255));
      event_q.push_back(e);
    end
  endtask

  task automatic scratch(input int count);
    int x0;
    int y0;
    x0 = $urandom_range(0, 20000) - 10000;
    y0 = $urandom_range(0, 20000) - 10000;
    for (int i = 0; i < count; i++) begin
      event_t e;
      e.x = 16'(x0 + 37 * i);
      e.y = 16'(y0 - 11 * i);
      e.radius_bin = 8'(120 + i % 3);
      event_q.push_back(e);
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    ready_mode = 0;
    have_event = 1'b0;
    current = '{x: 16'd0, y: 16'd0, radius_bin: 8'd0};
    events_sent = 0;
    updates_seen = 0;
    rst = 1'b1;
    ev_valid = 1'b0;
    ev_x = 16'd0;
    ev_y = 16'd0;
    ev_radius_bin = 8'd0;
    ctx_origin_x = 16'd0;
    ctx_origin_y = 16'd0;
    ctx_rho_shift = 4'd6;
    flush = 1'b0;
    epoch = 4'd0;
    zone_start = 1'b0;
    ext_ready = 4'hf;
    build_table();
    wait_cycles(6);
    rst = 1'b0;
    while (!(&clear_done)) begin
      @(negedge clk);
    end

    for (int zone = 0; zone < 6; zone++) begin
      ready_mode = zone % 3;
      ctx_origin_x = 16'($urandom_range(0, 4000));
      ctx_origin_y = 16'($urandom_range(0, 4000));
      ctx_rho_shift = 4'($urandom_range(5, 10));
      start_zone();
      random_events(10 * LANES + zone);
      scratch(12 * LANES);
      finish_zone($sformatf("zone %0d, extractor mode %0d", zone, ready_mode));
    end

    $display("vote_path_tb: one bin past saturation");
    ready_mode = 1;
    start_zone();
    for (int i = 0; i < 4100; i++) begin
      event_t e;
      e.x = 16'd1234;
      e.y = 16'd4321;
      e.radius_bin = 8'(i % 2);
      event_q.push_back(e);
    end
    finish_zone("saturation");
    if (!(|saturated)) begin
      fail("no bank flagged saturation");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
