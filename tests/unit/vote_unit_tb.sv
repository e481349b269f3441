// Vote unit unit testbench
module vote_unit_tb;

  parameter int LANES = 4;

  typedef struct {
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0]  radius_bin;
    int          gap;
  } event_t;

  logic             clk;
  logic             rst;
  logic             scan_en;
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
  logic             idle;

  crete_sll_vote_unit #(
    .LANES(LANES)
  ) dut (.*);

  int          errors;
  int          cycle;
  int          ready_mode;
  int          gap_left;
  logic        have_event;
  event_t      current;
  event_t      event_q [$];
  int          reference [4096];
  int          observed [4096];
  int          events_sent;
  int          updates_seen;
  int          votes_seen;
  int          merged_updates;
  int          idle_violations;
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

  // Build the coefficient table from the definition, independent of the RTL constants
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

  // Add the 61 votes of one event to the reference histogram
  function automatic void reference_votes(input event_t e);
    longint dx;
    longint dy;
    dx = longint'($signed(e.x)) - longint'($signed(ctx_origin_x));
    dy = longint'($signed(e.y)) - longint'($signed(ctx_origin_y));
    for (int i = 0; i < 60; i++) begin
      longint rho;
      longint scaled;
      int rho_bin;
      rho = dx * cos_table[i] + dy * sin_table[i];
      scaled = rho >>> (12 + ctx_rho_shift);
      if (scaled < -32) begin
        rho_bin = 0;
      end else if (scaled > 31) begin
        rho_bin = 63;
      end else begin
        rho_bin = int'(scaled) + 32;
      end
      reference[i * 64 + rho_bin]++;
    end
    reference[3840 + int'(e.radius_bin)]++;
  endfunction

  // Drive events and bank readiness, then score the handshakes
  always @(negedge clk) begin
    cycle++;
    if (!have_event && event_q.size() != 0) begin
      current = event_q.pop_front();
      have_event = 1'b1;
      gap_left = current.gap;
    end
    if (have_event && gap_left > 0) begin
      gap_left--;
      ev_valid = 1'b0;
    end else begin
      ev_valid = have_event;
    end
    ev_x = current.x;
    ev_y = current.y;
    ev_radius_bin = current.radius_bin;
    for (int b = 0; b < 4; b++) begin
      case (ready_mode)
        0: upd_ready[b] = 1'b1;
        1: upd_ready[b] = ($urandom_range(0, 2) != 0);
        2: upd_ready[b] = (((cycle + 7 * b) % 60) >= 40);
        default: upd_ready[b] = (b != 0) || ($urandom_range(0, 7) == 0);
      endcase
    end
    #1;
    if (!rst) begin
      if ($isunknown({ev_ready, upd_valid, idle})) begin
        fail("unknown control output after reset");
      end
      for (int b = 0; b < 4; b++) begin
        if (upd_valid[b] && $isunknown({upd_bin[b], upd_weight[b]})) begin
          fail($sformatf("unknown update on bank %0d", b));
        end
      end
      if (ev_valid && ev_ready) begin
        reference_votes(current);
        events_sent++;
        have_event = 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        if (upd_valid[b] && upd_ready[b]) begin
          if (upd_bin[b][1:0] != 2'(b)) begin
            fail($sformatf("bin %0d delivered to bank %0d", upd_bin[b], b));
          end
          if (upd_weight[b] == 4'd0 || int'(upd_weight[b]) > LANES) begin
            fail($sformatf("weight %0d on bank %0d", upd_weight[b], b));
          end
          if (upd_weight[b] > 4'd1) begin
            merged_updates++;
          end
          observed[upd_bin[b]] += int'(upd_weight[b]);
          votes_seen += int'(upd_weight[b]);
          updates_seen++;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void clear_histograms();
    for (int i = 0; i < 4096; i++) begin
      reference[i] = 0;
      observed[i] = 0;
    end
  endfunction

  task automatic add_event(input int x, input int y, input int radius_bin, input int gap);
    event_t e;
    e.x = 16'(x);
    e.y = 16'(y);
    e.radius_bin = 8'(radius_bin);
    e.gap = gap;
    event_q.push_back(e);
  endtask

  // Drain with flush, then compare the two histograms bin by bin
  task automatic finish_zone(input string label);
    int guard;
    int mismatches;
    guard = 0;
    while (event_q.size() != 0 || have_event) begin
      @(negedge clk);
    end
    flush = 1'b1;
    while (!idle && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      fail($sformatf("%s: unit never went idle", label));
    end
    flush = 1'b0;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (|upd_valid || !idle) begin
        idle_violations++;
      end
    end
    mismatches = 0;
    for (int bin = 0; bin < 4096; bin++) begin
      if (reference[bin] != observed[bin]) begin
        if (mismatches < 5) begin
          fail($sformatf("%s: bin %0d got %0d votes, expected %0d", label, bin, observed[bin], reference[bin]));
        end
        mismatches++;
      end
    end
    clear_histograms();
  endtask

  function automatic void set_context(input int origin_x, input int origin_y, input int rho_shift);
    ctx_origin_x = 16'(origin_x);
    ctx_origin_y = 16'(origin_y);
    ctx_rho_shift = 4'(rho_shift);
  endfunction

  // Events along a line, which is how scratches look
  task automatic scratch(input int count, input int gap);
    int x0;
    int y0;
    int step_x;
    int step_y;
    x0 = $urandom_range(0, 40000) - 20000;
    y0 = $urandom_range(0, 40000) - 20000;
    step_x = $urandom_range(0, 200) - 100;
    step_y = $urandom_range(0, 200) - 100;
    for (int i = 0; i < count; i++) begin
      add_event(x0 + i * step_x, y0 + i * step_y, $urandom_range(100, 110), gap);
    end
  endtask

  task automatic random_events(input int count, input int max_gap);
    for (int i = 0; i < count; i++) begin
      add_event($urandom_range(0, 65535), $urandom_range(0, 65535), $urandom_range(0, 255), $urandom_range(0, max_gap));
    end
  endtask

  initial begin
    int start_cycle;
    errors = 0;
    cycle = 0;
    ready_mode = 0;
    have_event = 1'b0;
    current = '{x: 16'd0, y: 16'd0, radius_bin: 8'd0, gap: 0};
    events_sent = 0;
    updates_seen = 0;
    votes_seen = 0;
    merged_updates = 0;
    idle_violations = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    ev_valid = 1'b0;
    ev_x = 16'd0;
    ev_y = 16'd0;
    ev_radius_bin = 8'd0;
    flush = 1'b0;
    upd_ready = 4'hf;
    build_table();
    clear_histograms();
    set_context(0, 0, 6);
    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(2);
    if (!idle) begin
      fail("not idle after reset");
    end

    $display("vote_unit_tb: LANES=%0d, single event with flush", LANES);
    add_event(1000, -2000, 17, 0);
    finish_zone("single event");

    $display("vote_unit_tb: throughput on random events, banks always ready");
    set_context(0, 0, 10);
    random_events(8 * LANES, 0);
    while (event_q.size() != 0 || have_event) begin
      @(negedge clk);
    end
    start_cycle = cycle;
    events_sent = 0;
    random_events(40 * LANES, 0);
    while (event_q.size() != 0 || have_event) begin
      @(negedge clk);
    end
    $display("vote_unit_tb: %0.1f cycles per random strong event", real'(cycle - start_cycle) / real'(events_sent));
    finish_zone("throughput random");

    $display("vote_unit_tb: throughput on scratches, banks always ready");
    set_context(1200, -800, 7);
    scratch(8 * LANES, 0);
    while (event_q.size() != 0 || have_event) begin
      @(negedge clk);
    end
    start_cycle = cycle;
    events_sent = 0;
    for (int i = 0; i < 6; i++) begin
      scratch(8 * LANES, 0);
    end
    while (event_q.size() != 0 || have_event) begin
      @(negedge clk);
    end
    $display("vote_unit_tb: %0.1f cycles per scratch event", real'(cycle - start_cycle) / real'(events_sent));
    finish_zone("throughput scratch");

    for (int mode = 0; mode < 4; mode++) begin
      $display("vote_unit_tb: mixed events, bank readiness mode %0d", mode);
      ready_mode = mode;
      set_context($urandom_range(0, 65535), $urandom_range(0, 65535), $urandom_range(0, 15));
      random_events(3 * LANES + 1, 12);
      scratch(2 * LANES + 1, 3);
      for (int i = 0; i < LANES; i++) begin
        add_event(-5000, 7000, 200, 0);
      end
      add_event(32767, -32768, 255, 0);
      add_event(-32768, 32767, 0, 0);
      finish_zone($sformatf("mixed mode %0d", mode));
    end
    ready_mode = 0;

    $display("vote_unit_tb: partial sweeps of every size");
    for (int count = 1; count <= LANES; count++) begin
      set_context(-300, 450, count % 16);
      random_events(count, 0);
      finish_zone($sformatf("partial sweep of %0d", count));
    end

    $display("vote_unit_tb: reset in mid-traffic");
    ready_mode = 1;
    random_events(4 * LANES, 0);
    wait_cycles(100);
    rst = 1'b1;
    wait_cycles(4);
    event_q.delete();
    have_event = 1'b0;
    clear_histograms();
    rst = 1'b0;
    @(negedge clk);
    if (!idle) begin
      fail("not idle after the second reset");
    end
    random_events(2 * LANES + 1, 2);
    finish_zone("after reset");

    $display("vote_unit_tb: events %0d, updates %0d, votes %0d, merged updates %0d", events_sent, updates_seen, votes_seen, merged_updates);
    if (merged_updates == 0) begin
      fail("no merged update was seen");
    end
    if (idle_violations != 0) begin
      fail($sformatf("%0d cycles of activity after idle", idle_violations));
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
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
