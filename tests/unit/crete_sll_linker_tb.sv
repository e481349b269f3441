// Linker and result queue testbench

module crete_sll_linker_tb #(
  parameter int ENGINES = 2
);

  localparam int MAX_CYCLES = 2000000;

  typedef struct {
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] angle;
    logic [7:0]  amp;
    logic [7:0]  radius_bin;
  } event_t;

  logic              clk;
  logic              rst;
  logic              out_block;
  logic              wk_valid;
  logic              wk_ready;
  logic [15:0]       wk_x;
  logic [15:0]       wk_y;
  logic [15:0]       wk_angle;
  logic [7:0]        wk_amp;
  logic [7:0]        wk_radius_bin;
  logic              zone_start;
  logic              list_valid;
  logic              list_ready;
  logic [5:0]        list_n;
  logic [31:0][11:0] list_bin;
  logic [31:0][11:0] list_count;
  logic [15:0]       zone_info_tag;
  logic [15:0]       zone_info_origin_x;
  logic [15:0]       zone_info_origin_y;
  logic [3:0]        zone_info_rho_shift;
  logic [15:0]       zone_info_strong_count;
  logic              zone_info_saturated;
  logic              wk_idle;
  logic              ct_valid;
  logic              ct_ready;
  logic [63:0]       ct_word;
  logic              res_valid;
  logic              res_ready;
  logic [63:0]       res_data;
  logic              res_last;
  logic [63:0]       event_rd_data;
  logic [63:0]       chain_rd_data;

  crete_sll_linker #(
    .ENGINES(ENGINES)
  ) linker (
    .clk                   (clk),
    .scan_en               (1'b0),
    .rst                   (rst),
    .wk_valid              (wk_valid),
    .wk_ready              (wk_ready),
    .wk_x                  (wk_x),
    .wk_y                  (wk_y),
    .wk_angle              (wk_angle),
    .wk_amp                (wk_amp),
    .wk_radius_bin         (wk_radius_bin),
    .zone_start            (zone_start),
    .list_valid            (list_valid),
    .list_ready            (list_ready),
    .list_n                (list_n),
    .list_bin              (list_bin),
    .list_count            (list_count),
    .zone_info_tag         (zone_info_tag),
    .zone_info_origin_x    (zone_info_origin_x),
    .zone_info_origin_y    (zone_info_origin_y),
    .zone_info_rho_shift   (zone_info_rho_shift),
    .zone_info_strong_count(zone_info_strong_count),
    .zone_info_saturated   (zone_info_saturated),
    .wk_idle               (wk_idle),
    .ct_valid              (ct_valid),
    .ct_ready              (ct_ready),
    .ct_word               (ct_word),
    .bist_en               (1'b0),
    .bist_men              (1'b0),
    .bist_wen              (1'b0),
    .bist_ren              (1'b0),
    .bist_addr             (9'd0),
    .bist_din              (64'd0),
    .rd_data               (event_rd_data)
  );

  crete_sll_result_queue result_queue (
    .clk      (clk),
    .scan_en  (1'b0),
    .rst      (rst),
    .out_block(out_block),
    .ct_valid (ct_valid),
    .ct_ready (ct_ready),
    .ct_word  (ct_word),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .res_last (res_last),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr(8'd0),
    .bist_din (64'd0),
    .rd_data  (chain_rd_data)
  );

  int          cos_table[60];
  int          sin_table[60];
  event_t      pending[$];
  event_t      zone_events[$];
  logic [63:0] expected[$];
  int          errors;
  int          cycle;
  int          received;
  int          ready_percent;
  int          wait_cycles;
  int          member_total;
  int          block_bursts;
  int          blocked_cycles;
  int          cut_total;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $error("FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Drive the weak events in order
  always @(posedge clk) begin
    logic moved;
    moved = wk_valid & wk_ready;
    if (moved) begin
      void'(pending.pop_front());
    end
    if (wk_valid && !wk_ready) begin
      wait_cycles <= wait_cycles + 1;
    end
    if (rst) begin
      wk_valid <= 1'b0;
    end else if ((moved || !wk_valid) && pending.size() > 0 && $urandom_range(99) < 60) begin
      wk_valid <= 1'b1;
      wk_x <= pending[0].x;
      wk_y <= pending[0].y;
      wk_angle <= pending[0].angle;
      wk_amp <= pending[0].amp;
      wk_radius_bin <= pending[0].radius_bin;
    end else if (moved) begin
      wk_valid <= 1'b0;
    end
  end

  // Check every result word in order
  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (expected.size() == 0) begin
        $error("FAIL: unexpected result word %h", res_data);
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (res_data !== want || res_last !== (want[63:62] == 2'b11)) begin
          $error("FAIL: result word %0d is %h last %b, expected %h", received, res_data, res_last, want);
          errors++;
        end
      end
      received <= received + 1;
    end
    res_ready <= $urandom_range(99) < ready_percent;
  end

  // Check that out_block holds the result stream
  always @(negedge clk) begin
    if (out_block && res_valid) begin
      $error("FAIL: res_valid high while blocked");
      errors++;
    end
    if (out_block && !rst) begin
      blocked_cycles++;
    end
    if (block_bursts != 0 && !rst) begin
      out_block = $urandom_range(99) < 30;
    end
  end

  // Round half away from zero
  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int rho_bin_of(event_t ev, int theta, int shift);
    longint dx;
    longint dy;
    longint rho;
    longint scaled;
    dx = longint'($signed(ev.x)) - longint'($signed(zone_info_origin_x));
    dy = longint'($signed(ev.y)) - longint'($signed(zone_info_origin_y));
    rho = dx * cos_table[theta] + dy * sin_table[theta];
    scaled = (rho >>> (12 + shift)) + 32;
    if (scaled < 0) begin
      return 0;
    end
    if (scaled > 63) begin
      return 63;
    end
    return int'(scaled);
  endfunction

  // Compute the zone's result words directly from its stored events
  task automatic expect_zone(int n);
    int stored;
    int dropped;
    stored = (zone_events.size() > 512) ? 512 : zone_events.size();
    dropped = zone_events.size() - stored;
    for (int r = 0; r < n; r++) begin
      expected.push_back({2'b00, 5'(r), &list_bin[r][11:8], list_bin[r], list_count[r], zone_info_tag, 16'd0});
    end
    for (int r = 0; r < n; r++) begin
      int bin;
      bit arc;
      int theta;
      bit axis_y;
      int members;
      int amp_sum;
      int umin;
      int umax;
      int smin;
      int smax;
      int start_value;
      int end_value;
      bit flag;
      bin = int'(list_bin[r]);
      arc = bin >= 3840;
      theta = bin / 64;
      axis_y = theta < 15 || theta > 45;
      members = 0;
      amp_sum = 0;
      umin = 65535;
      umax = 0;
      smin = 32767;
      smax = -32768;
      for (int k = 0; k < stored; k++) begin
        bit member;
        int value;
        if (arc) begin
          member = int'(zone_events[k].radius_bin) == bin - 3840;
          value = int'(zone_events[k].angle);
        end else begin
          member = rho_bin_of(zone_events[k], theta, int'(zone_info_rho_shift)) == bin % 64;
          value = axis_y ? int'(zone_events[k].y) : int'(zone_events[k].x);
        end
        if (member) begin
          members++;
          amp_sum += int'(zone_events[k].amp);
          umin = (value < umin) ? value : umin;
          umax = (value > umax) ? value : umax;
          smin = (int'($signed(16'(value))) < smin) ? int'($signed(16'(value))) : smin;
          smax = (int'($signed(16'(value))) > smax) ? int'($signed(16'(value))) : smax;
        end
      end
      flag = arc ? 1'b0 : axis_y;
      start_value = 0;
      end_value = 0;
      if (members > 0) begin
        if (!arc) begin
          start_value = smin;
          end_value = smax;
        end else if (((smax ^ 32'h8000) & 32'hffff) - ((smin ^ 32'h8000) & 32'hffff) < umax - umin) begin
          flag = 1'b1;
          start_value = smin;
          end_value = smax;
        end else begin
          start_value = umin;
          end_value = umax;
        end
      end
      member_total += members;
      cut_total += (arc && flag) ? 1 : 0;
      expected.push_back({2'b01, 5'(r), arc, 12'(bin), 10'(members), 17'(amp_sum), flag, 16'd0});
      expected.push_back({2'b10, 5'(r), arc, 24'd0, 16'(end_value), 16'(start_value)});
    end
    expected.push_back({2'b11, zone_info_tag, zone_info_strong_count, 10'(stored), 16'(dropped), 1'b0, n < 32, dropped > 0, zone_info_saturated});
  endtask

  // Pick N distinct bins in rank order, lines and arcs mixed
  task automatic make_list(int n);
    int used[int];
    int count;
    count = 4000;
    list_bin = '0;
    list_count = '0;
    for (int r = 0; r < n; r++) begin
      int bin;
      do begin
        bin = ($urandom_range(99) < 25) ? 3840 + $urandom_range(255) : $urandom_range(3839);
      end while (used.exists(bin));
      used[bin] = 1;
      count = count - $urandom_range(100);
      list_bin[r] = 12'(bin);
      list_count[r] = 12'(count);
    end
    list_n = 6'(n);
  endtask

  // Weak events, about half placed on the candidates' lines or arcs
  task automatic make_events(int total, int n);
    zone_events.delete();
    for (int k = 0; k < total; k++) begin
      event_t ev;
      ev.x = 16'($urandom_range(65535));
      ev.y = 16'($urandom_range(65535));
      ev.angle = 16'($urandom_range(65535));
      ev.amp = 8'($urandom_range(255));
      ev.radius_bin = 8'($urandom_range(255));
      if (n > 0 && $urandom_range(99) < 50) begin
        int bin;
        bin = int'(list_bin[$urandom_range(n - 1)]);
        if (bin >= 3840) begin
          ev.radius_bin = 8'(bin - 3840);
        end else begin
          int theta;
          real distance;
          real along;
          theta = bin / 64;
          distance = (real'(bin % 64 - 32) + 0.5) * real'(1 << int'(zone_info_rho_shift));
          along = real'($urandom_range(40000)) - 20000.0;
          ev.x = 16'(int'($signed(zone_info_origin_x)) + round_away(distance * $cos(theta * 3.0 * 3.14159265358979 / 180.0) - along * $sin(theta * 3.0 * 3.14159265358979 / 180.0)));
          ev.y = 16'(int'($signed(zone_info_origin_y)) + round_away(distance * $sin(theta * 3.0 * 3.14159265358979 / 180.0) + along * $cos(theta * 3.0 * 3.14159265358979 / 180.0)));
        end
      end
      zone_events.push_back(ev);
    end
  endtask

  // Arc members on both sides of angle 0
  task automatic make_arc_events();
    logic [15:0] angles[4];
    angles = '{16'd65172, 16'd65354, 16'd182, 16'd364};
    zone_events.delete();
    for (int k = 0; k < 4; k++) begin
      event_t ev;
      ev.x = 16'd100;
      ev.y = 16'd200;
      ev.angle = angles[k];
      ev.amp = 8'(10 * k + 1);
      ev.radius_bin = 8'd77;
      zone_events.push_back(ev);
    end
  endtask

  // Run one zone: start it, send its weak events, offer its list
  task automatic run_zone(string name, int n, int total, bit arc_case);
    @(negedge clk);
    zone_info_tag = 16'($urandom_range(65535));
    zone_info_origin_x = 16'($urandom_range(8000) - 4000);
    zone_info_origin_y = 16'($urandom_range(8000) - 4000);
    zone_info_rho_shift = 4'($urandom_range(3) + 5);
    zone_info_strong_count = 16'($urandom_range(65535));
    zone_info_saturated = 1'($urandom_range(1));
    make_list(n);
    if (arc_case) begin
      list_bin[0] = 12'(3840 + 77);
      make_arc_events();
    end else begin
      make_events(total, n);
    end
    zone_start = 1'b1;
    @(negedge clk);
    zone_start = 1'b0;
    foreach (zone_events[k]) begin
      pending.push_back(zone_events[k]);
    end
    while (pending.size() != 0 || wk_valid || !wk_idle) begin
      @(negedge clk);
    end
    repeat (3) begin
      @(negedge clk);
    end
    expect_zone(n);
    list_valid = 1'b1;
    while (!list_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    list_valid = 1'b0;
    list_bin = 'x;
    list_count = 'x;
    $display("linker tb: %-14s N = %2d, %3d weak events, %0d words expected so far, %0d received", name, n, total, received + expected.size(), received);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $error("FAIL: %0d result words missing", expected.size());
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < 60; i++) begin
      cos_table[i] = round_away(4096.0 * $cos(i * 3.0 * 3.14159265358979 / 180.0));
      sin_table[i] = round_away(4096.0 * $sin(i * 3.0 * 3.14159265358979 / 180.0));
    end
    rst = 1'b1;
    out_block = 1'b0;
    zone_start = 1'b0;
    list_valid = 1'b0;
    errors = 0;
    cycle = 0;
    received = 0;
    wait_cycles = 0;
    member_total = 0;
    block_bursts = 0;
    blocked_cycles = 0;
    cut_total = 0;
    ready_percent = 70;
    repeat (5) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);
    $display("linker tb: %0d engines", ENGINES);

    run_zone("full list", 32, 300, 1'b0);
    run_zone("no candidates", 0, 40, 1'b0);
    run_zone("short list", 7, 150, 1'b0);
    run_zone("arc at 0", 3, 4, 1'b1);

    // A zone that holds 400 entries while the next one fills the rest
    run_zone("400 weak", 20, 400, 1'b0);
    run_zone("200 weak", 20, 200, 1'b0);
    if (wait_cycles == 0) begin
      $error("FAIL: no weak event waited for the linked zone's space");
      errors++;
    end

    // More weak events than entries
    run_zone("600 weak", 32, 600, 1'b0);

    // Results held back until the chain table fills
    ready_percent = 0;
    run_zone("held 1", 32, 50, 1'b0);
    run_zone("held 2", 32, 50, 1'b0);
    repeat (4000) begin
      @(negedge clk);
    end
    if (ct_ready !== 1'b0) begin
      $error("FAIL: chain table not full with results held");
      errors++;
    end
    ready_percent = 100;
    drain(100000);
    ready_percent = 50;
    run_zone("random", 25, 120, 1'b0);
    drain(100000);

    // Block the result stream in bursts
    block_bursts = 1;
    run_zone("blocked", 32, 100, 1'b0);
    drain(100000);
    block_bursts = 0;
    out_block = 1'b0;

    // Reset while weak events arrive and a zone is linked
    ready_percent = 30;
    run_zone("before reset", 32, 300, 1'b0);
    make_list(10);
    make_events(200, 10);
    foreach (zone_events[k]) begin
      pending.push_back(zone_events[k]);
    end
    repeat (150) begin
      @(negedge clk);
    end
    out_block = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    pending.delete();
    expected.delete();
    repeat (4) begin
      @(negedge clk);
      if (res_valid !== 1'b0 || wk_ready !== 1'b0 || ct_ready !== 1'b0) begin
        $error("FAIL: a port is open in reset");
        errors++;
      end
    end
    rst = 1'b0;
    out_block = 1'b0;
    @(negedge clk);
    if (res_valid !== 1'b0 || wk_ready !== 1'b1 || list_ready !== 1'b0) begin
      $error("FAIL: linker not empty and ready in the first cycle after reset");
      errors++;
    end
    ready_percent = 80;
    run_zone("after reset", 12, 90, 1'b0);
    drain(100000);

    $display("linker tb: %0d result words checked, %0d members, %0d arcs cut at 180, %0d cycles of weak events waiting, %0d blocked cycles", received, member_total, cut_total, wait_cycles, blocked_cycles);
    if (member_total == 0 || cut_total == 0) begin
      $error("FAIL: the cases reached no member or no cut arc");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
