// Bank controller unit testbench
module bank_ctrl_tb;

  localparam logic [1:0] BANK = 2'd2;

  typedef struct {
    logic [11:0] bin;
    logic [3:0]  weight;
    int          gap;
  } vote_t;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic [3:0]  epoch;
  logic        zone_start;
  logic        req_valid;
  logic        req_ready;
  logic [11:0] req_bin;
  logic [3:0]  req_weight;
  logic        ext_valid;
  logic        ext_ready;
  logic [11:0] ext_bin;
  logic [11:0] ext_count;
  logic        idle;
  logic        clear_done;
  logic        saturated;
  logic        scrub_hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] rd_data;

  crete_sll_bank_ctrl dut (.*);

  int          errors;
  int          cycle;
  int          votes_sent;
  int          updates_checked;
  int          hold_cycles;
  int          ready_low_cycles;
  int          forward_hits [3];
  int          ext_mode;
  int          gap_left;
  logic        have_vote;
  vote_t       current;
  vote_t       vote_q [$];
  logic [23:0] expected_q [$];
  int unsigned ref_count [1024];
  logic        ref_saturated;

  initial begin
    clk = 1'b0;
    forever #4.25 clk = ~clk;
  end

  // Read one word of the macro model
  function automatic logic [31:0] macro_word(input int address);
`ifdef KIT_SRAM
    return dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
`else
    return dut.u_sram.u_macro.memory[address];
`endif
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Drive requests and the extractor side, then score the handshakes
  always @(negedge clk) begin
    cycle++;
    if (!have_vote && vote_q.size() != 0) begin
      current = vote_q.pop_front();
      have_vote = 1'b1;
      gap_left = current.gap;
    end
    if (have_vote && gap_left > 0) begin
      gap_left--;
      req_valid = 1'b0;
    end else begin
      req_valid = have_vote;
    end
    req_bin = current.bin;
    req_weight = current.weight;
    case (ext_mode)
      0: ext_ready = 1'b1;
      1: ext_ready = ($urandom_range(0, 3) != 0);
      2: ext_ready = ((cycle % 40) >= 25);
      default: ext_ready = ($urandom_range(0, 9) == 0);
    endcase
    #1;
    if (!rst) begin
      if ($isunknown({req_ready, ext_valid, idle, clear_done, saturated, scrub_hold})) begin
        fail("unknown control output after reset");
      end
      if (ext_valid && $isunknown({ext_bin, ext_count})) begin
        fail("unknown extractor update");
      end
      if (scrub_hold) begin
        hold_cycles++;
      end
      if (req_valid && !req_ready) begin
        ready_low_cycles++;
      end
      if (dut.merge_vote && dut.merge_from_update) begin
        forward_hits[0]++;
      end
      if (dut.merge_vote && dut.merge_from_writeback1) begin
        forward_hits[1]++;
      end
      if (dut.merge_vote && dut.merge_from_writeback2) begin
        forward_hits[2]++;
      end
      if (req_valid && req_ready) begin
        int index;
        int total;
        index = int'(req_bin[11:2]);
        total = int'(ref_count[index]) + int'(req_weight);
        if (total >= 4095) begin
          total = 4095;
          ref_saturated = 1'b1;
        end
        ref_count[index] = total;
        expected_q.push_back({req_bin, 12'(total)});
        votes_sent++;
        have_vote = 1'b0;
      end
      if (ext_valid && ext_ready) begin
        logic [23:0] expected;
        if (expected_q.size() == 0) begin
          fail($sformatf("unexpected update bin %0d count %0d", ext_bin, ext_count));
        end else begin
          expected = expected_q.pop_front();
          if ({ext_bin, ext_count} != expected) begin
            fail($sformatf("update bin %0d count %0d, expected bin %0d count %0d", ext_bin, ext_count, expected[23:12], expected[11:0]));
          end
          updates_checked++;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic add_vote(input int word, input int half, input int weight, input int gap);
    vote_t vote;
    vote.bin = {9'(word), 1'(half), BANK};
    vote.weight = 4'(weight);
    vote.gap = gap;
    vote_q.push_back(vote);
  endtask

  // Wait until every vote is through and the queue is empty
  task automatic drain();
    int guard;
    guard = 0;
    while ((vote_q.size() != 0 || have_vote || !idle || expected_q.size() != 0) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail("drain timed out");
    end
  endtask

  // Compare every half of the macro with the reference
  task automatic check_memory(input string label);
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < 512; word++) begin
      logic [31:0] value;
      value = macro_word(word);
      for (int half = 0; half < 2; half++) begin
        logic [15:0] stored;
        int expected;
        int seen;
        stored = value[16*half +: 16];
        expected = int'(ref_count[word*2+half]);
        seen = (stored[15:12] == epoch) ? int'(stored[11:0]) : 0;
        if (seen != expected) begin
          if (mismatches < 5) begin
            fail($sformatf("%s: word %0d half %0d holds epoch %0d count %0d, expected %0d at epoch %0d", label, word, half, stored[15:12], stored[11:0], expected, epoch));
          end
          mismatches++;
        end
      end
    end
    if (saturated != ref_saturated) begin
      fail($sformatf("%s: saturated %0b, expected %0b", label, saturated, ref_saturated));
    end
  endtask

  task automatic start_zone();
    int guard;
    guard = 0;
    while (scrub_hold && guard < 10000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 10000) begin
      fail("scrub hold never released");
    end
    epoch = epoch + 4'd1;
    zone_start = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      ref_count[i] = 0;
    end
    ref_saturated = 1'b0;
    @(negedge clk);
    zone_start = 1'b0;
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    wait_cycles(length);
    vote_q.delete();
    have_vote = 1'b0;
    expected_q.delete();
    epoch = 4'd0;
    for (int i = 0; i < 1024; i++) begin
      ref_count[i] = 0;
    end
    ref_saturated = 1'b0;
    rst = 1'b0;
  endtask

  task automatic wait_clear();
    int guard;
    guard = 0;
    while (!clear_done && guard < 2000) begin
      if (req_ready) begin
        fail("ready during the clear");
      end
      @(negedge clk);
      guard++;
    end
    if (guard < 512) begin
      fail($sformatf("clear finished after %0d cycles", guard));
    end
    if (guard >= 2000) begin
      fail("clear never finished");
    end
  endtask

  // Random votes over a few words, so that addresses collide often
  task automatic zone_random(input int count, input int words, input int max_gap);
    int base;
    base = $urandom_range(0, 511 - words);
    for (int i = 0; i < count; i++) begin
      int gap;
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, max_gap) : 0;
      add_vote(base + $urandom_range(0, words - 1), $urandom_range(0, 1), $urandom_range(1, 8), gap);
    end
  endtask

  // Two votes to one word at each distance, on both halves
  task automatic zone_distances();
    for (int distance = 0; distance < 6; distance++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        int word;
        word = $urandom_range(0, 511);
        add_vote(word, int'(pattern[0]), $urandom_range(1, 8), 8);
        add_vote(word, int'(pattern[1]), $urandom_range(1, 8), distance);
        add_vote(word, int'(pattern[0]), $urandom_range(1, 8), 0);
        add_vote(word, int'(!pattern[1]), $urandom_range(1, 8), distance);
      end
    end
  endtask

  task automatic bist_access();
    logic [31:0] pattern;
    pattern = 32'h5aa5_c33c;
    wait_cycles(4);
    bist_en = 1'b1;
    wait_cycles(2);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 9'd77;
    bist_din = pattern;
    wait_cycles(1);
    bist_addr = 9'd78;
    bist_din = ~pattern;
    wait_cycles(1);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_addr = 9'd77;
    wait_cycles(1);
    bist_addr = 9'd78;
    wait_cycles(1);
    bist_ren = 1'b0;
    bist_men = 1'b0;
    if (rd_data != pattern) begin
      fail($sformatf("BIST read of word 77 gave %h", rd_data));
    end
    wait_cycles(1);
    if (rd_data != ~pattern) begin
      fail($sformatf("BIST read of word 78 gave %h", rd_data));
    end
    wait_cycles(2);
    bist_en = 1'b0;
    wait_cycles(2);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    votes_sent = 0;
    updates_checked = 0;
    hold_cycles = 0;
    ready_low_cycles = 0;
    forward_hits = '{0, 0, 0};
    ext_mode = 0;
    have_vote = 1'b0;
    current = '{bin: 12'd0, weight: 4'd0, gap: 0};
    rst = 1'b1;
    scan_en = 1'b0;
    epoch = 4'd0;
    zone_start = 1'b0;
    req_valid = 1'b0;
    req_bin = 12'd0;
    req_weight = 4'd0;
    ext_ready = 1'b1;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'd0;
    bist_din = 32'd0;
    ref_saturated = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      ref_count[i] = 0;
    end

    $display("bank_ctrl_tb: BIST access during reset");
    wait_cycles(2);
    bist_access();
    apply_reset(2);

    $display("bank_ctrl_tb: initial clear");
    wait_clear();
    check_memory("after clear");

    $display("bank_ctrl_tb: votes at forwarding distances");
    start_zone();
    zone_distances();
    drain();
    check_memory("distances");

    $display("bank_ctrl_tb: one vote per cycle with the extractor always ready");
    start_zone();
    zone_random(300, 64, 0);
    begin
      int start_cycle;
      int low_before;
      while (vote_q.size() != 0 && !(req_valid && req_ready)) begin
        @(negedge clk);
      end
      start_cycle = cycle;
      low_before = ready_low_cycles;
      while (vote_q.size() != 0 || have_vote) begin
        @(negedge clk);
      end
      if (ready_low_cycles != low_before || cycle - start_cycle > 300) begin
        fail($sformatf("300 back-to-back votes took %0d cycles", cycle - start_cycle));
      end
    end
    drain();
    check_memory("sustained rate");

    for (int mode = 0; mode < 4; mode++) begin
      $display("bank_ctrl_tb: random votes, extractor mode %0d", mode);
      ext_mode = mode;
      start_zone();
      zone_random(1500, 6, 4);
      drain();
      check_memory($sformatf("random mode %0d", mode));
    end
    ext_mode = 0;

    $display("bank_ctrl_tb: saturation");
    start_zone();
    for (int i = 0; i < 560; i++) begin
      add_vote(300, 1, 8, 0);
      if (i % 7 == 0) begin
        add_vote(300, 0, 1, 0);
      end
    end
    drain();
    check_memory("saturation");
    if (!saturated) begin
      fail("saturated flag not set");
    end
    start_zone();
    wait_cycles(2);
    if (saturated) begin
      fail("saturated flag not cleared by the zone start");
    end

    $display("bank_ctrl_tb: short zones against the scrub");
    for (int word = 7; word < 512; word += 50) begin
      add_vote(word, 0, 5, 0);
      add_vote(word + 1, 1, 3, 0);
    end
    drain();
    check_memory("before short zones");
    for (int zone = 0; zone < 40; zone++) begin
      start_zone();
      wait_cycles(3);
      if (zone >= 14) begin
        check_memory($sformatf("short zone %0d", zone));
      end
    end
    add_vote(507, 0, 1, 0);
    add_vote(508, 1, 1, 0);
    drain();
    check_memory("after short zones");
    if (hold_cycles == 0) begin
      fail("scrub hold never seen");
    end

    $display("bank_ctrl_tb: scrub mixed with votes over many zones");
    for (int zone = 0; zone < 24; zone++) begin
      ext_mode = zone % 4;
      start_zone();
      zone_random(120, 40, 30);
      drain();
      check_memory($sformatf("mixed zone %0d", zone));
    end
    ext_mode = 0;

    $display("bank_ctrl_tb: reset in mid-traffic");
    start_zone();
    zone_random(400, 8, 2);
    wait_cycles(150);
    apply_reset(4);
    wait_clear();
    check_memory("after second clear");
    start_zone();
    zone_random(300, 8, 2);
    drain();
    check_memory("after reset traffic");

    $display("bank_ctrl_tb: votes %0d, updates checked %0d, ready low %0d cycles, scrub hold %0d cycles",
             votes_sent, updates_checked, ready_low_cycles, hold_cycles);
    $display("bank_ctrl_tb: forwards at distance 1, 2, 3: %0d %0d %0d", forward_hits[0], forward_hits[1], forward_hits[2]);
`ifndef KIT_SRAM
    $display("bank_ctrl_tb: same-cycle read and write collisions in the macro model: %0d", dut.u_sram.u_macro.collisions);
    if (dut.u_sram.u_macro.collisions == 0) begin
      fail("no read and write collision was exercised");
    end
`endif
    if (forward_hits[0] == 0 || forward_hits[1] == 0 || forward_hits[2] == 0) begin
      fail("a forwarding distance was not exercised");
    end
    if (ready_low_cycles == 0) begin
      fail("back-pressure never reached the request side");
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
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
