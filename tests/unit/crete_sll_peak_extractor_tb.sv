// Peak extractor testbench

module crete_sll_peak_extractor_tb;

  localparam int MAX_CYCLES = 4000000;

  logic              clk;
  logic              scan_en;
  logic              rst;
  logic [3:0]        upd_valid;
  logic [3:0]        upd_ready;
  logic [3:0][11:0]  upd_bin;
  logic [3:0][11:0]  upd_count;
  logic [11:0]       min_count;
  logic              zone_done;
  logic              idle;
  logic              zone_free;
  logic              list_valid;
  logic              list_ready;
  logic [5:0]        list_n;
  logic [31:0][11:0] list_bin;
  logic [31:0][11:0] list_count;

  crete_sll_peak_extractor dut (.*);

  // Zone under test
  int          histogram[4096];
  logic [23:0] stream[4][$];
  int          pool[$];
  int          errors;
  int          zones;
  int          cycle;
  int          valid_percent;
  int          ready_delay;
  int          stall_cycles;
  int          replacements;
  int          stale_waits;
  int          race_waits;

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $error("FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Count the decisions that the race cases reach
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.place) begin
        replacements <= replacements + 1;
      end
      if (dut.decide && !dut.candidate_held && dut.above_floor && !dut.last_exact) begin
        stale_waits <= stale_waits + 1;
      end
      if (dut.keep_held && dut.candidate_hit[31] && dut.g_queue[0].u_queue.used + dut.g_queue[1].u_queue.used + dut.g_queue[2].u_queue.used + dut.g_queue[3].u_queue.used != 0) begin
        race_waits <= race_waits + 1;
      end
      for (int b = 0; b < 4; b++) begin
        if (upd_valid[b] && !upd_ready[b]) begin
          stall_cycles <= stall_cycles + 1;
        end
      end
    end
  end

  // Drive each bank's stream with a strict valid/ready handshake
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic moved;
      moved = upd_valid[b] & upd_ready[b];
      if (moved) begin
        void'(stream[b].pop_front());
      end
      if (rst) begin
        upd_valid[b] <= 1'b0;
      end else if ((moved || !upd_valid[b]) && stream[b].size() > 0) begin
        if ($urandom_range(99) < valid_percent) begin
          upd_valid[b] <= 1'b1;
          upd_bin[b] <= stream[b][0][23:12];
          upd_count[b] <= stream[b][0][11:0];
        end else begin
          upd_valid[b] <= 1'b0;
        end
      end else if (moved) begin
        upd_valid[b] <= 1'b0;
      end
    end
  end

  // Add one update of weight 1 to 4 to the zone
  task automatic add_update(int bin, int weight);
    int bank;
    bank = bin % 4;
    histogram[bin] = histogram[bin] + weight;
    if (histogram[bin] > 4095) begin
      histogram[bin] = 4095;
    end
    stream[bank].push_back({12'(bin), 12'(histogram[bin])});
  endtask

  task automatic clear_zone();
    for (int k = 0; k < 4096; k++) begin
      histogram[k] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      stream[b].delete();
    end
  endtask

  // Build the expected list: count descending, then bin ascending
  task automatic check_list(string name);
    int keys[$];
    int threshold;
    int expected_n;
    threshold = (min_count == 0) ? 1 : int'(min_count);
    for (int k = 0; k < 4096; k++) begin
      if (histogram[k] >= threshold) begin
        keys.push_back(histogram[k] * 4096 + (4095 - k));
      end
    end
    keys.rsort();
    expected_n = (keys.size() < 32) ? keys.size() : 32;
    if (int'(list_n) != expected_n) begin
      $error("FAIL %s: list_n %0d, expected %0d", name, list_n, expected_n);
      errors++;
    end
    for (int r = 0; r < expected_n; r++) begin
      int bin;
      int count;
      bin = 4095 - (keys[r] % 4096);
      count = keys[r] / 4096;
      if (int'(list_bin[r]) != bin || int'(list_count[r]) != count) begin
        $error("FAIL %s: rank %0d is bin %0d count %0d, expected bin %0d count %0d", name, r, list_bin[r], list_count[r], bin, count);
        errors++;
      end
    end
  endtask

  // Deliver the zone, end it, take the list and wait for the clear
  task automatic run_zone(string name);
    int total;
    int wait_cycles;
    int listed;
    int stalls;
    total = stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size();
    wait (zone_free === 1'b1);
    @(negedge clk);
    wait_cycles = 0;
    stalls = stall_cycles;
    while (stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size() != 0 || upd_valid != 4'd0 || !idle) begin
      @(negedge clk);
      wait_cycles++;
    end
    stalls = stall_cycles - stalls;
    zone_done = 1'b1;
    @(negedge clk);
    zone_done = 1'b0;
    if (zone_free !== 1'b0) begin
      $error("FAIL %s: zone_free high after zone_done", name);
      errors++;
    end
    while (list_valid !== 1'b1) begin
      @(negedge clk);
    end
    check_list(name);
    listed = int'(list_n);
    repeat ($urandom_range(ready_delay)) begin
      @(negedge clk);
      if (list_valid !== 1'b1) begin
        $error("FAIL %s: list_valid fell before the hand-off", name);
        errors++;
      end
    end
    list_ready = 1'b1;
    @(negedge clk);
    list_ready = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    if (zone_free !== 1'b1 || list_valid !== 1'b0) begin
      $error("FAIL %s: extractor not free after the hand-off", name);
      errors++;
    end
    zones++;
    $display("extractor tb: %-16s %5d updates in %5d cycles, %4d stalled, N = %0d, min_count %0d", name, total, wait_cycles, stalls, listed, min_count);
  endtask

  // Uniform votes over a pool of bins, some of them hot
  task automatic zone_pool(int pool_size, int updates, int hot_bins, int hot_percent, int max_weight);
    clear_zone();
    pool.delete();
    for (int k = 0; k < pool_size; k++) begin
      pool.push_back($urandom_range(4095));
    end
    for (int u = 0; u < updates; u++) begin
      int bin;
      if (hot_bins > 0 && $urandom_range(99) < hot_percent) begin
        bin = pool[$urandom_range(hot_bins - 1)];
      end else begin
        bin = pool[$urandom_range(pool_size - 1)];
      end
      add_update(bin, $urandom_range(max_weight - 1) + 1);
    end
  endtask

  // Many bins climbing together, so the weakest entry changes hands all the time
  task automatic zone_race(int bin_total, int rounds);
    clear_zone();
    pool.delete();
    for (int k = 0; k < bin_total; k++) begin
      pool.push_back(($urandom_range(1023) * 4) + (k % 4));
    end
    for (int r = 0; r < rounds; r++) begin
      pool.shuffle();
      for (int k = 0; k < bin_total; k++) begin
        if ($urandom_range(99) < 70) begin
          add_update(pool[k], 1);
        end
      end
    end
  endtask

  // Equal counts reached in the given order of the bins
  task automatic zone_ties(int bin_total, int count, bit reverse);
    clear_zone();
    for (int c = 0; c < count; c++) begin
      for (int k = 0; k < bin_total; k++) begin
        int bin;
        bin = reverse ? (4095 - 37 * k) : (4095 - 37 * (bin_total - 1 - k));
        add_update(bin, 1);
      end
    end
  endtask

  // One bin of one bank driven hard across the weakest entry while its queue is busy
  task automatic zone_hot_cross();
    clear_zone();
    for (int k = 0; k < 32; k++) begin
      for (int c = 0; c < 20; c++) begin
        add_update(4 * k + 1, 1);
      end
    end
    for (int c = 0; c < 40; c++) begin
      add_update(2001, 1);
      add_update(2005, 1);
      add_update(2009, 1);
      add_update(2013, 1);
    end
  endtask

  initial begin
    rst = 1'b1;
    zone_done = 1'b0;
    list_ready = 1'b0;
    min_count = 12'd1;
    valid_percent = 100;
    ready_delay = 4;
    errors = 0;
    zones = 0;
    cycle = 0;
    stall_cycles = 0;
    replacements = 0;
    stale_waits = 0;
    race_waits = 0;
    repeat (5) begin
      @(negedge clk);
    end
    rst = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    if (upd_ready !== 4'hf || zone_free !== 1'b1 || idle !== 1'b1) begin
      $error("FAIL: extractor not ready after reset");
      errors++;
    end

    // Fewer qualifying bins than entries
    zone_pool(20, 60, 0, 0, 1);
    run_zone("few bins");

    // A zone without votes
    clear_zone();
    run_zone("empty zone");

    // Random votes, hot bins and a minimum count
    for (int z = 0; z < 6; z++) begin
      min_count = 12'(z % 3);
      valid_percent = 40 + 12 * z;
      zone_pool(600, 3000, 12, 30, 4);
      run_zone("random pool");
    end

    min_count = 12'd5;
    zone_pool(300, 2500, 40, 20, 2);
    run_zone("min count 5");

    min_count = 12'd150;
    zone_pool(50, 600, 3, 50, 4);
    run_zone("min count 150");

    // Bins climbing together through the weakest entry
    min_count = 12'd1;
    for (int z = 0; z < 4; z++) begin
      valid_percent = 100 - 20 * z;
      zone_race(40 + 8 * z, 25);
      run_zone("race");
    end

    // Equal counts in both arrival orders
    zone_ties(50, 3, 1'b0);
    run_zone("ties forward");
    zone_ties(50, 3, 1'b1);
    run_zone("ties reverse");
    zone_ties(31, 2, 1'b1);
    run_zone("ties below 32");

    // A hot bin crossing the weakest entry
    zone_hot_cross();
    run_zone("hot cross");

    // Saturated bins tie at 4095
    valid_percent = 100;
    zone_pool(40, 9000, 6, 90, 4);
    run_zone("saturation");

    // Slow hand-off
    ready_delay = 200;
    zone_pool(500, 2000, 20, 20, 3);
    run_zone("slow hand-off");

    // Reset in mid-zone, then a clean zone
    ready_delay = 4;
    zone_pool(300, 3000, 10, 30, 2);
    repeat (400) begin
      @(negedge clk);
    end
    rst = 1'b1;
    clear_zone();
    repeat (4) begin
      @(negedge clk);
      if (upd_ready !== 4'h0 || list_valid !== 1'b0) begin
        $error("FAIL: extractor takes updates or offers a list in reset");
        errors++;
      end
    end
    rst = 1'b0;
    @(negedge clk);
    if (zone_free !== 1'b1 || idle !== 1'b1) begin
      $error("FAIL: extractor not free in the first cycle after reset");
      errors++;
    end
    zone_pool(200, 1500, 8, 30, 2);
    run_zone("after reset");

    $display("extractor tb: %0d zones, %0d replacements, %0d stale waits, %0d weakest-entry updates with bins queued, %0d stalled bank cycles", zones, replacements, stale_waits, race_waits, stall_cycles);
    if (race_waits == 0 || stale_waits == 0) begin
      $error("FAIL: the eviction race was not reached");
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
