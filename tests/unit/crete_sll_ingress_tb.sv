// Ingress and zone control testbench

module crete_sll_ingress_tb;

  localparam int WORDS = 20000;

  typedef struct {
    logic [14:0] radius;
    logic [15:0] angle;
    logic        is_strong;
    logic [7:0]  amplitude;
    logic [7:0]  radius_bin;
    int          zone;
  } event_t;

  typedef struct {
    logic [15:0] tag;
    logic [3:0]  epoch;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [3:0]  rho_shift;
    logic [11:0] min_count;
    logic [15:0] strong_count;
  } zone_t;

  logic        clk;

  logic        scan_en;
  logic        rst_n;
  logic        port_block;
  logic [7:0]  region_rst;
  logic        rst;
  logic        evt_valid;
  logic        evt_ready;
  logic [63:0] evt_data;
  logic        ev_valid;
  logic        ev_ready;
  logic [14:0] ev_radius;
  logic [15:0] ev_angle;
  logic        ev_strong;
  logic [7:0]  ev_amplitude;
  logic [7:0]  ev_radius_bin;
  logic [3:0]  clear_done;
  logic [3:0]  scrub_hold;
  logic        zone_free;
  logic        cordic_idle;
  logic        vote_idle;
  logic [3:0]  bank_idle;
  logic        extractor_idle;
  logic        weak_idle;
  logic        zone_start;
  logic        zone_done;
  logic        flush;
  logic [3:0]  epoch;
  logic [15:0] zone_tag;
  logic [15:0] ctx_origin_x;
  logic [15:0] ctx_origin_y;
  logic [3:0]  ctx_rho_shift;
  logic [11:0] ctx_min_count;
  logic [15:0] strong_count;

  crete_sll_reset_pipe reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_block (port_block),
    .region_rst (region_rst)
  );

  assign rst = region_rst[0];

  crete_sll_ingress dut (.*);

  // Reference state
  event_t      expected_events[$];
  zone_t       expected_starts[$];
  zone_t       expected_done[$];
  logic [11:0] model_min_count;
  logic [3:0]  model_rho_shift;
  logic [3:0]  model_radius_shift;
  logic [15:0] model_origin_x;
  logic [15:0] model_origin_y;
  logic [3:0]  model_epoch;
  logic [3:0]  model_radius_shift_of_zone;
  bit          model_open;
  int          model_zones;
  zone_t       model_zone;
  zone_t       current_zone;
  bit          zone_seen;

  // Environment state
  int          errors;
  int          cycle;
  int          accepted;
  int          delivered;
  int          starts_seen;
  int          dones_seen;
  int          in_flight[$];
  int          in_flight_count;
  int          extractor_busy;
  int          clear_timer;
  int          scrub_timer;
  int          ready_low_cycles;
  int          back_pressure_drops;
  bit [7:0]    free_history;
  bit [7:0]    scrub_history;
  bit [7:0]    clear_history;
  bit [7:0]    idle_history;
  bit          handoff_pending;

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic void fail(string message);
    if (errors < 20) begin
      $error("FAIL: cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  function automatic void model_reset();
    model_min_count = 12'd1;
    model_rho_shift = 4'd6;
    model_radius_shift = 4'd7;
    model_origin_x = '0;
    model_origin_y = '0;
    model_epoch = '0;
    model_open = 1'b0;
    zone_seen = 1'b0;
    model_zones = starts_seen;
    expected_events.delete();
    expected_starts.delete();
    expected_done.delete();
  endfunction

  // Apply one accepted word to the reference
  function automatic void model_word(logic [63:0] word);
    event_t     item;
    logic [14:0] scaled;
    case (word[63:62])
      2'b00: begin
        if (model_open) begin
          scaled = word[14:0] >> model_radius_shift_of_zone;
          item.radius = word[14:0];
          item.angle = word[31:16];
          item.is_strong = word[61];
          item.amplitude = word[39:32];
          item.radius_bin = (scaled > 15'd255) ? 8'd255 : scaled[7:0];
          item.zone = model_zones;
          expected_events.push_back(item);
          if (word[61] && model_zone.strong_count != 16'hFFFF) begin
            model_zone.strong_count++;
          end
        end
      end
      2'b01: begin
        model_min_count = word[59:48];
        model_rho_shift = word[47:44];
        model_radius_shift = word[43:40];
        model_origin_y = word[31:16];
        model_origin_x = word[15:0];
      end
      2'b10: begin
        if (!model_open) begin
          model_open = 1'b1;
          model_zones++;
          model_epoch++;
          model_zone.tag = word[15:0];
          model_zone.epoch = model_epoch;
          model_zone.origin_x = model_origin_x;
          model_zone.origin_y = model_origin_y;
          model_zone.rho_shift = model_rho_shift;
          model_zone.min_count = model_min_count;
          model_zone.strong_count = '0;
          model_radius_shift_of_zone = model_radius_shift;
          expected_starts.push_back(model_zone);
        end
      end
      default: begin
        if (model_open) begin
          model_open = 1'b0;
          expected_done.push_back(model_zone);
        end
      end
    endcase
  endfunction

  // Draw the next word, with every reserved bit random
  function automatic logic [63:0] random_word(bit burst_strong);
    int          kind;
    logic [63:0] word;
    word = {$urandom, $urandom};
    kind = $urandom_range(99);
    if (kind < 72) begin
      word[63:62] = 2'b00;
      if (burst_strong) begin
        word[61] = 1'b1;
      end
      if ($urandom_range(9) == 0) begin
        word[14:0] = 15'h7FFF;
      end
    end else if (kind < 78) begin
      word[63:62] = 2'b01;
    end else if (kind < 89) begin
      word[63:62] = 2'b10;
    end else begin
      word[63:62] = 2'b11;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the units behind the ingress
  always @(posedge clk) begin
    int remaining[$];
    remaining.delete();
    free_history <= {free_history[6:0], zone_free};
    scrub_history <= {scrub_history[6:0], |scrub_hold};
    clear_history <= {clear_history[6:0], &clear_done};
    idle_history <= {idle_history[6:0], cordic_idle & vote_idle & &bank_idle & extractor_idle & weak_idle};
    foreach (in_flight[i]) begin
      if (in_flight[i] > 1) begin
        remaining.push_back(in_flight[i] - 1);
      end
    end
    if (!rst && ev_valid && ev_ready) begin
      remaining.push_back($urandom_range(60, 1));
    end
    in_flight = remaining;
    if (rst) begin
      in_flight.delete();
    end
    in_flight_count <= in_flight.size();
    if (rst) begin
      clear_timer <= $urandom_range(80, 20);
    end else if (clear_timer > 0) begin
      clear_timer <= clear_timer - 1;
    end
    if (scrub_timer > 0) begin
      scrub_timer <= scrub_timer - 1;
    end else if ($urandom_range(199) == 0) begin
      scrub_timer <= $urandom_range(40, 1);
    end
    if (rst || (extractor_busy == 1)) begin
      handoff_pending <= 1'b0;
    end else if (zone_done) begin
      handoff_pending <= 1'b1;
    end
    if (rst) begin
      extractor_busy <= 0;
    end else if (zone_done) begin
      extractor_busy <= $urandom_range(30, 1);
    end else if (extractor_busy > 0) begin
      extractor_busy <= extractor_busy - 1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      clear_done[b] = clear_timer <= 5 * b;
    end
    scrub_hold = (scrub_timer > 0) ? 4'b0100 : 4'b0000;
    zone_free = (extractor_busy == 0);
    cordic_idle = in_flight_count == 0;
    vote_idle = in_flight_count == 0;
    bank_idle = (in_flight_count == 0) ? 4'hF : 4'h7;
    extractor_idle = (in_flight_count == 0) && (extractor_busy < 25);
    weak_idle = in_flight_count == 0;
  end

  // Check the outputs
  always @(posedge clk) begin
    if (port_block && evt_ready) begin
      fail("evt_ready high while the port is blocked");
    end
    if (!rst && !port_block) begin
      if (evt_valid && evt_ready) begin
        model_word(evt_data);
        accepted <= accepted + 1;
      end
      if (evt_ready && !(clear_history[1] && clear_history[0])) begin
        fail("evt_ready high before the initial clear ended");
      end
      if (ev_valid && ev_ready) begin
        if (expected_events.size() == 0) begin
          fail("unexpected event at the CORDIC");
        end else begin
          event_t want;
          want = expected_events.pop_front();
          if (ev_radius !== want.radius || ev_angle !== want.angle || ev_strong !== want.is_strong ||
              ev_amplitude !== want.amplitude || ev_radius_bin !== want.radius_bin) begin
            fail($sformatf("event mismatch: got r=%h a=%h s=%b amp=%h bin=%h, expected r=%h a=%h s=%b amp=%h bin=%h",
                           ev_radius, ev_angle, ev_strong, ev_amplitude, ev_radius_bin,
                           want.radius, want.angle, want.is_strong, want.amplitude, want.radius_bin));
          end
          if (want.zone != starts_seen + zone_start) begin
            fail("event delivered in the wrong zone");
          end
        end
        delivered <= delivered + 1;
      end
      if (zone_start) begin
        zone_t want;
        if (handoff_pending || !(free_history[1] && !scrub_history[1] && clear_history[1])) begin
          fail("zone start while the extractor, scrub or clear held it");
        end
        if (expected_starts.size() == 0) begin
          fail("unexpected zone start");
        end else begin
          want = expected_starts.pop_front();
          if (zone_tag !== want.tag || epoch !== want.epoch || ctx_origin_x !== want.origin_x ||
              ctx_origin_y !== want.origin_y || ctx_rho_shift !== want.rho_shift ||
              ctx_min_count !== want.min_count) begin
            fail($sformatf("zone start mismatch: tag %h/%h epoch %0d/%0d ox %h/%h oy %h/%h rho %0d/%0d min %0d/%0d",
                           zone_tag, want.tag, epoch, want.epoch, ctx_origin_x, want.origin_x,
                           ctx_origin_y, want.origin_y, ctx_rho_shift, want.rho_shift,
                           ctx_min_count, want.min_count));
          end
          current_zone = want;
          zone_seen = 1'b1;
        end
        starts_seen <= starts_seen + 1;
      end else if (zone_seen) begin
        if (zone_tag !== current_zone.tag || epoch !== current_zone.epoch ||
            ctx_origin_x !== current_zone.origin_x || ctx_origin_y !== current_zone.origin_y ||
            ctx_rho_shift !== current_zone.rho_shift || ctx_min_count !== current_zone.min_count) begin
          fail("zone context changed outside a zone start");
        end
      end
      if (zone_done) begin
        zone_t want;
        if (in_flight_count != 0 || !idle_history[1] || !idle_history[2]) begin
          fail("zone done while the pipeline was busy");
        end
        if (expected_done.size() == 0) begin
          fail("unexpected zone done");
        end else begin
          want = expected_done.pop_front();
          if (strong_count !== want.strong_count || zone_tag !== want.tag) begin
            fail($sformatf("zone done mismatch: strong %0d/%0d tag %h/%h", strong_count,
                           want.strong_count, zone_tag, want.tag));
          end
        end
        dones_seen <= dones_seen + 1;
      end
      if (flush && ev_valid) begin
        fail("event offered while draining");
      end
    end
  end

  // Count back-pressure
  always @(posedge clk) begin
    if (!rst && !port_block && !evt_ready && clear_history[0]) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
  end

  // Drive words with gaps, back-pressure and resets in mid-traffic
  initial begin
    int sent;
    int reset_at[2];
    bit burst_strong;
    errors = 0;
    cycle = 0;
    accepted = 0;
    delivered = 0;
    starts_seen = 0;
    dones_seen = 0;
    extractor_busy = 0;
    clear_timer = 50;
    in_flight_count = 0;
    scrub_timer = 0;
    ready_low_cycles = 0;
    model_zones = 0;
    model_radius_shift_of_zone = 4'd7;
    handoff_pending = 1'b0;
    burst_strong = 1'b0;
    model_reset();
    rst_n = 1'b0;
    evt_valid = 1'b0;
    evt_data = '0;
    ev_ready = 1'b0;
    reset_at[0] = WORDS / 3;
    reset_at[1] = 2 * WORDS / 3;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    sent = 0;
    while (sent < WORDS) begin
      @(negedge clk);
      if (sent == reset_at[0] || sent == reset_at[1]) begin
        $display("ingress tb: reset after %0d words", sent);
        rst_n = 1'b0;
        evt_valid = 1'b0;
        repeat (4) @(negedge clk);
        model_reset();
        zone_seen = 1'b0;
        rst_n = 1'b1;
        sent++;
        continue;
      end
      if ((sent / 1000) % 4 == 3) begin
        ev_ready = ($urandom_range(19) == 0);
      end else begin
        ev_ready = ($urandom_range(3) != 0);
      end
      if (evt_valid && evt_ready_sampled) begin
        sent++;
        evt_valid = 1'b0;
        if (sent % 5000 == 0) begin
          $display("ingress tb: %0d words sent, %0d zones, %0d events delivered", sent, starts_seen, delivered);
        end
      end
      if (!evt_valid && $urandom_range(4) != 0) begin
        if ($urandom_range(99) == 0) begin
          burst_strong = !burst_strong;
        end
        evt_data = random_word(burst_strong);
        evt_valid = 1'b1;
      end
    end
    // Saturate the strong-event count in one long zone
    $display("ingress tb: long zone of 65540 strong events");
    @(negedge clk);
    ev_ready = 1'b1;
    for (int i = 0; i < 65542; i++) begin
      if (i == 0) begin
        evt_data = 64'h8000_0000_0000_5A5A;
      end else if (i == 65541) begin
        evt_data = 64'hC000_0000_0000_0000;
      end else begin
        evt_data = {2'b00, 1'b1, 29'd0, $urandom};
      end
      evt_valid = 1'b1;
      do begin
        @(negedge clk);
      end while (!evt_ready_sampled);
    end
    evt_valid = 1'b0;
    ev_ready = 1'b1;
    evt_data = 64'hC000_0000_0000_0000;
    evt_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (!evt_ready_sampled);
    evt_valid = 1'b0;
    repeat (300) @(negedge clk);
    if (expected_events.size() != 0 || expected_starts.size() != 0 || expected_done.size() != 0) begin
      fail($sformatf("left over: %0d events, %0d starts, %0d zone ends", expected_events.size(),
                     expected_starts.size(), expected_done.size()));
    end
    if (starts_seen < 100 || dones_seen < 100 || ready_low_cycles < 1000) begin
      fail($sformatf("too little exercised: %0d starts, %0d done, %0d cycles of back-pressure",
                     starts_seen, dones_seen, ready_low_cycles));
    end
    $display("ingress tb: %0d words accepted, %0d events delivered, %0d zones started, %0d done, %0d cycles not ready",
             accepted, delivered, starts_seen, dones_seen, ready_low_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Sample the handshake at the edge
  logic evt_ready_sampled;
  always @(posedge clk) begin
    evt_ready_sampled <= evt_ready;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
