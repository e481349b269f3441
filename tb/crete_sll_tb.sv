// Crete-SLL top-level testbench

`timescale 1ns / 1ps

module crete_sll_tb;

  localparam int CaseDepth = 16384;
  localparam int ResetEdges = 4;
  localparam longint ClearCycles = 512;
  localparam int DrainCycles = 3000;
  localparam longint StallCycles = 40000;
  localparam longint MaxCycles = 500000;
  localparam int ErrorLimit = 10;
  localparam longint WalkGap = 300;
  // An input stall longer than linking a full event buffer (512 events at 16 cycles)
  localparam longint BackupCycles = 9000;
  // Random strong events at two lanes, 25% above the queue model's 35.3 cycles
  localparam real StrongBound = 44.0;

  typedef enum int {
    ReadyHigh,
    ReadyLow,
    ReadyRandom,
    ReadyStretches
  } ready_style_t;

  typedef enum int {
    GapNone,
    GapRandom
  } gap_style_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        evt_valid = 1'b0;
  logic        evt_ready;
  logic [63:0] evt_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [7:0]  bist_din = '0;
  logic [2:0]  bist_slice = '0;
  logic [7:0]  bist_dout;

  crete_sll dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_slice(bist_slice),
    .bist_dout(bist_dout)
  );

  // run settings
  real          period_ns = 8.5;
  string        test_name = "";
  string        run_name = "";
  int           seed = 1;
  int           reset_edges = ResetEdges;
  logic [31:0]  random_state = 32'h1;

  // case under test
  logic [63:0]  stimulus [CaseDepth];
  logic [63:0]  expected [CaseDepth];
  string        case_name = "none";
  int           stimulus_count = 0;
  int           expected_count = 0;
  bit           check_results = 1'b0;
  int           case_word_base = 0;
  int           case_event_base = 0;
  int           case_result_base = 0;

  // driver state
  bit           feeding = 1'b0;
  int           next_word = 0;
  int           accepted_seen = 0;
  int           gap = 0;
  gap_style_t   gap_style = GapNone;
  ready_style_t ready_style = ReadyHigh;
  int           ready_left = 0;
  bit           bist_noise = 1'b0;

  // monitor state
  longint       cycle = 0;
  int           errors = 0;
  int           words_total = 0;
  int           events_total = 0;
  int           results_total = 0;
  int           words_checked = 0;
  int           zones_checked = 0;
  longint       first_word_cycle = 0;
  longint       last_word_cycle = 0;
  longint       first_event_cycle = 0;
  longint       last_result_cycle = 0;
  longint       last_progress_cycle = 0;
  longint       longest_pause = 0;
  bit           quiet = 1'b0;
  bit           hold_pending = 1'b0;
  logic [63:0]  held_data = '0;
  logic         held_last = 1'b0;
  longint       cycles_since_release = 0;
  longint       event_waits = 0;
  longint       result_waits = 0;
  longint       event_wait_run = 0;
  logic         res_ready_before = 1'b0;
  bit           backup_pending = 1'b0;
  int           backups = 0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string describe(logic [63:0] word);
    case (word[63:62])
      2'b00: return $sformatf("candidate rank %0d kind %0d bin %0d count %0d tag %04h", word[61:57], word[56], word[55:44], word[43:32], word[31:16]);
      2'b01: return $sformatf("chain A rank %0d kind %0d bin %0d members %0d amp_sum %0d axis/cut %0d", word[61:57], word[56], word[55:44], word[43:34], word[33:17], word[16]);
      2'b10: return $sformatf("chain B rank %0d kind %0d end %0d start %0d", word[61:57], word[56], $signed(word[31:16]), $signed(word[15:0]));
      default: return $sformatf("summary tag %04h strong %0d stored %0d dropped %0d flags %03b", word[61:46], word[45:30], word[29:20], word[19:4], word[2:0]);
    endcase
  endfunction

  task automatic finish_run();
    $display("%s: %0d result words checked in %0d zones, %0d input words sent, %0d errors, %0d cycles", run_name, words_checked, zones_checked, words_total, errors, cycle);
    $display("%s: longest pause between transfers %0d cycles", run_name, longest_pause);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR %s: %s (cycle %0d)", run_name, message, cycle);
    if (errors >= ErrorLimit) begin
      $display("%s: stopping after %0d errors", run_name, errors);
      finish_run();
    end
  endtask

  // compare one accepted result word
  task automatic check_result();
    int          index;
    logic [63:0] want;
    logic        want_last;
    index = results_total - case_result_base;
    if (!check_results) begin
      return;
    end
    if (index >= expected_count) begin
      fail($sformatf("case %s: result word %0d arrived beyond the %0d expected words: actual %016h last %0d (%s)", case_name, index, expected_count, res_data, res_last, describe(res_data)));
      return;
    end
    want = expected[1 + index];
    want_last = want[63:62] == 2'b11;
    if (res_data !== want || res_last !== want_last) begin
      fail($sformatf("case %s: result word %0d of %0d: expected %016h last %0d (%s), actual %016h last %0d (%s)", case_name, index, expected_count, want, want_last, describe(want), res_data, res_last, describe(res_data)));
      return;
    end
    words_checked++;
    if (want_last) begin
      zones_checked++;
      $display("%s: case %s zone %04h matches, %0d of %0d words, cycle %0d", run_name, case_name, want[61:46], index + 1, expected_count, cycle);
    end
  endtask

  // monitor
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (quiet && res_valid) begin
      fail($sformatf("case %s: res_valid high after reset before any new input was accepted (res_data %016h)", case_name, res_data));
      quiet = 1'b0;
    end

    if (hold_pending && (!res_valid || res_data !== held_data || res_last !== held_last)) begin
      fail($sformatf("case %s: result word %0d changed while stalled: held %016h last %0d, now valid %0d data %016h last %0d", case_name, results_total - case_result_base, held_data, held_last, res_valid, res_data, res_last));
    end
    hold_pending = rst_n && res_valid && !res_ready;
    held_data = res_data;
    held_last = res_last;

    if (evt_valid && !evt_ready) begin
      event_waits++;
    end

    // count input stalls that last until held results are taken again
    if (res_ready && !res_ready_before && event_wait_run >= BackupCycles) begin
      backup_pending = 1'b1;
    end
    if (!res_ready) begin
      backup_pending = 1'b0;
    end
    if (evt_valid && evt_ready && backup_pending) begin
      backups++;
      backup_pending = 1'b0;
      $display("%s: case %s: input resumed after a stall of %0d cycles behind held results, cycle %0d", run_name, case_name, event_wait_run, cycle);
    end
    event_wait_run = (evt_valid && !evt_ready) ? event_wait_run + 1 : 0;
    res_ready_before = res_ready;
    if (res_valid && !res_ready) begin
      result_waits++;
    end

    if (evt_valid && evt_ready) begin
      if (words_total == case_word_base) begin
        first_word_cycle = cycle;
      end
      if (evt_data[63:62] == 2'b00) begin
        if (events_total == case_event_base) begin
          first_event_cycle = cycle;
        end
        events_total++;
      end
      words_total++;
      last_word_cycle = cycle;
      last_progress_cycle = cycle;
      if (rst_n) begin
        quiet = 1'b0;
      end
    end

    if (res_valid && res_ready) begin
      check_result();
      results_total++;
      last_result_cycle = cycle;
      last_progress_cycle = cycle;
    end

    if (!rst_n) begin
      quiet = 1'b1;
      cycles_since_release = 0;
    end else begin
      cycles_since_release++;
    end

    if (cycle - last_progress_cycle > longest_pause) begin
      longest_pause = cycle - last_progress_cycle;
    end

    if (cycle > MaxCycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MaxCycles));
      finish_run();
    end
  end

  // reset, clear and result stream rules
  a_quiet_in_reset: assert property (@(posedge clk) !rst_n |=> !evt_ready && !res_valid)
    else fail("assertion a_quiet_in_reset: evt_ready or res_valid high in the cycle after an edge with rst_n low");

  a_ready_after_clear: assert property (@(posedge clk) rst_n && cycles_since_release < ClearCycles |-> !evt_ready)
    else fail($sformatf("assertion a_ready_after_clear: evt_ready high less than %0d cycles after reset ended", ClearCycles));

  a_result_held: assert property (@(posedge clk) disable iff (!rst_n) res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_last))
    else fail("assertion a_result_held: res_valid, res_data or res_last changed before res_ready");

  // offer the next input word, or junk while idle
  function automatic void drive_event();
    logic [31:0] draw;
    if (evt_valid && words_total != accepted_seen) begin
      evt_valid = 1'b0;
      next_word++;
      gap = 0;
      if (gap_style == GapRandom) begin
        draw = next_random();
        if (draw[7:0] == 0) begin
          gap = 200 + int'(draw[17:8]);
        end else if (draw[9:8] == 0) begin
          gap = 1 + int'(draw[14:10]);
        end else if (draw[11:10] == 0) begin
          gap = 1 + int'(draw[13:12]);
        end
      end
    end
    accepted_seen = words_total;
    if (!evt_valid) begin
      if (feeding && gap == 0 && next_word < stimulus_count) begin
        evt_valid = 1'b1;
        evt_data = stimulus[1 + next_word];
      end else begin
        if (gap > 0) begin
          gap--;
        end
        evt_data = {next_random(), next_random()};
      end
    end
  endfunction

  // choose res_ready for the next edge
  function automatic void drive_ready();
    logic [31:0] draw;
    case (ready_style)
      ReadyHigh: begin
        res_ready = 1'b1;
      end
      ReadyLow: begin
        res_ready = 1'b0;
      end
      ReadyRandom: begin
        if (ready_left > 0) begin
          ready_left--;
        end else begin
          draw = next_random();
          res_ready = draw[2:0] > 2;
          ready_left = int'(draw[6:4]);
          if (draw[15:10] == 0) begin
            res_ready = 1'b0;
            ready_left = 100 + int'(draw[25:16]);
          end
        end
      end
      default: begin
        if (ready_left > 0) begin
          ready_left--;
        end else begin
          res_ready = !res_ready;
          ready_left = res_ready ? 400 : 12000;
        end
      end
    endcase
  endfunction

  // offer random BIST accesses, which must have no effect while rst_n is high
  function automatic void drive_bist_noise();
    logic [31:0] draw;
    draw = next_random();
    bist_en = draw[0];
    bist_men = draw[1];
    bist_wen = draw[2];
    bist_ren = draw[3] & !draw[2];
    bist_sel = draw[6:4];
    bist_addr = draw[15:7];
    bist_din = draw[23:16];
    bist_slice = draw[26:24];
  endfunction

  task automatic step();
    @(negedge clk);
    drive_event();
    drive_ready();
    if (bist_noise) begin
      drive_bist_noise();
    end
  endtask

  // hold rst_n low for the given number of rising edges
  task automatic apply_reset(int edges);
    rst_n = 1'b0;
    repeat (edges) step();
    rst_n = 1'b1;
  endtask

  // Print a case's cycles per event, from the first accepted event word to the last
  // accepted result word
  task automatic report_cycles_per_event(string figure, output real per_event);
    int     events;
    longint span;
    events = event_words();
    if (events_total - case_event_base != events) begin
      fail($sformatf("case %s: %0d event words taken, %0d in the input", case_name, events_total - case_event_base, events));
    end
    span = last_result_cycle - first_event_cycle;
    per_event = real'(span) / real'(events);
    $display("%s: %0d events, first accepted at cycle %0d, last result at cycle %0d, %0d cycles", run_name, events, first_event_cycle, last_result_cycle, span);
    $display("FIGURE %s %0.2f", figure, per_event);
  endtask

  task automatic load_case(string name);
    string stem;
    stem = {"tests/cases/", name};
    for (int i = 0; i < CaseDepth; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    $readmemh({stem, ".in.hex"}, stimulus);
    $readmemh({stem, ".exp.hex"}, expected);
    if (stimulus[0] >= 64'(CaseDepth) || expected[0] >= 64'(CaseDepth)) begin
      fail($sformatf("case %s: cannot read %s.in.hex and %s.exp.hex", name, stem, stem));
      finish_run();
    end
    case_name = name;
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);
  endtask

  function automatic int event_words();
    int count;
    count = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      if (stimulus[1 + i][63:62] == 2'b00) begin
        count++;
      end
    end
    return count;
  endfunction

  // wait until every input word is sent and every result word taken
  task automatic wait_case_done();
    while (next_word < stimulus_count || results_total - case_result_base < expected_count) begin
      step();
      if (cycle - last_progress_cycle > StallCycles) begin
        fail($sformatf("case %s: no transfer for %0d cycles, input word %0d of %0d (evt_valid %0d evt_ready %0d), result word %0d of %0d", case_name, StallCycles, next_word, stimulus_count, evt_valid, evt_ready, results_total - case_result_base, expected_count));
        finish_run();
      end
    end
  endtask

  // accept with res_ready high until no extra word can be pending
  task automatic drain();
    ready_style_t saved;
    saved = ready_style;
    ready_style = ReadyHigh;
    repeat (DrainCycles) step();
    if (!evt_ready) begin
      fail($sformatf("case %s: evt_ready still low %0d cycles after the last result word", case_name, DrainCycles));
    end
    ready_style = saved;
  endtask

  task automatic start_case(string name, ready_style_t ready, gap_style_t gaps, bit checked);
    load_case(name);
    ready_style = ready;
    ready_left = 0;
    gap_style = gaps;
    gap = 0;
    next_word = 0;
    case_word_base = words_total;
    case_event_base = events_total;
    case_result_base = results_total;
    check_results = checked;
    last_progress_cycle = cycle;
    feeding = 1'b1;
    $display("%s: case %s, %0d input words, %0d result words expected, cycle %0d", run_name, case_name, stimulus_count, expected_count, cycle);
  endtask

  task automatic finish_case();
    longint event_base;
    longint result_base;
    event_base = event_waits;
    result_base = result_waits;
    wait_case_done();
    feeding = 1'b0;
    drain();
    if (results_total - case_result_base != expected_count) begin
      fail($sformatf("case %s: %0d result words taken, %0d expected", case_name, results_total - case_result_base, expected_count));
    end
    $display("%s: case %s done, %0d input words, %0d result words, cycle %0d, %0d cycles with an input word waiting, %0d with a result word waiting", run_name, case_name, words_total - case_word_base, results_total - case_result_base, cycle, event_waits - event_base, result_waits - result_base);
  endtask

  task automatic run_case(string name, ready_style_t ready, gap_style_t gaps);
    start_case(name, ready, gaps, 1'b1);
    finish_case();
  endtask

  task automatic run_workload();
    real per_event;
    apply_reset(reset_edges);
    run_case("workload", ReadyHigh, GapNone);
    report_cycles_per_event("cycles_per_event", per_event);
    $display("FIGURE workload_start_ns %0.1f", (real'(first_event_cycle) - 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", (real'(last_result_cycle) - 0.5) * period_ns);
  endtask

  // reset now, then send reset_b from the first cycle after reset
  task automatic reset_into_reset_b();
    longint release_cycle;

    // offer reset_a words through the reset, then nothing in its last cycle
    apply_reset(reset_edges);
    feeding = 1'b0;
    evt_valid = 1'b0;
    accepted_seen = words_total;
    step();
    release_cycle = cycle;
    start_case("reset_b", ReadyHigh, GapNone, 1'b1);
    drive_event();
    wait_case_done();
    if (first_word_cycle - release_cycle < ClearCycles) begin
      fail($sformatf("case reset_b: first input word taken %0d cycles after reset ended, expected at least %0d", first_word_cycle - release_cycle, ClearCycles));
    end
    $display("%s: first reset_b word taken %0d cycles after reset ended", run_name, first_word_cycle - release_cycle);
    feeding = 1'b0;
    drain();
    if (words_total - case_word_base != stimulus_count) begin
      fail($sformatf("case reset_b: %0d input transfers for %0d words", words_total - case_word_base, stimulus_count));
    end
    if (results_total - case_result_base != expected_count) begin
      fail($sformatf("case reset_b: %0d result words taken, %0d expected", results_total - case_result_base, expected_count));
    end
    $display("%s: case reset_b done, cycle %0d", run_name, cycle);
  endtask

  task automatic run_reset();
    longint wait_start;
    apply_reset(reset_edges);

    // Leave bist_en high from here on. The BIST window then raises BIST_EN for a cycle in
    // each short reset, and the macros' models flag any access next to its edges.
    bist_en = 1'b1;

    // cut reset_a where an event and a result word are both taken on the first reset edge
    start_case("reset_a", ReadyHigh, GapNone, 1'b0);
    while (results_total - case_result_base == 0 && next_word < stimulus_count) begin
      step();
      if (cycle - last_progress_cycle > StallCycles) begin
        fail("case reset_a: no transfer before the reset cut");
        finish_run();
      end
    end
    wait_start = cycle;
    while (!(evt_valid && evt_ready && res_valid && res_ready) && cycle - wait_start < 20000) begin
      step();
    end
    $display("%s: reset in mid-traffic at cycle %0d after %0d input and %0d result words (evt transfer %0d, result transfer %0d on the first reset edge)", run_name, cycle, next_word, results_total - case_result_base, evt_valid && evt_ready, res_valid && res_ready);
    reset_into_reset_b();

    // cut reset_a again once held results have stopped both streams
    start_case("reset_a", ReadyLow, GapNone, 1'b0);
    while (cycle - last_progress_cycle < 2000) begin
      step();
    end
    $display("%s: reset with results held at cycle %0d after %0d input words (evt_valid %0d, evt_ready %0d, res_valid %0d)", run_name, cycle, next_word, evt_valid, evt_ready, res_valid);
    reset_into_reset_b();

    // open a zone and reset while its scrub walk runs in the idle gap after the zone start
    start_case("reset_c", ReadyHigh, GapNone, 1'b1);
    wait_case_done();
    feeding = 1'b0;
    while (cycle - last_word_cycle < WalkGap) begin
      step();
    end
    $display("%s: reset %0d cycles after the zone start of reset_c, cycle %0d", run_name, cycle - last_word_cycle, cycle);
    reset_into_reset_b();
    bist_en = 1'b0;
  endtask

  // Start from the state that the simulator left, which +verilator+rand+reset+2 makes
  // random, and reset at the minimum length into reset_b. The outputs must show that
  // the registers behind them did not start at zero.
  task automatic run_start();
    logic [63:0] start_data;
    #(period_ns / 4.0);
    start_data = res_data;
    $display("%s: res_data %016h and bist_dout %02h before the first edge", run_name, start_data, bist_dout);
    if (start_data == '0 && bist_dout == '0) begin
      fail("the run did not start from a random state: res_data and bist_dout are 0 before the first edge");
    end
    reset_into_reset_b();
  endtask

  // Measure random strong events alone, with res_ready held high
  task automatic run_strong();
    real per_event;
    apply_reset(reset_edges);
    run_case("strong", ReadyHigh, GapNone);
    report_cycles_per_event("strong_cycles_per_event", per_event);
    if (per_event > StrongBound) begin
      fail($sformatf("case strong: %0.2f cycles per event, over the bound of %0.1f", per_event, StrongBound));
    end
  endtask

  function automatic logic [7:0] bist_pattern(int macro, int index);
    return 8'(37 * (macro * 16 + index) + 11);
  endfunction

  function automatic int bist_depth(int macro);
    return macro == 5 ? 256 : 512;
  endfunction

  function automatic int bist_slices(int macro);
    return macro < 4 ? 4 : 8;
  endfunction

  // address 0, each single address bit, and the last address
  function automatic int bist_address(int macro, int index);
    if (index == 0) begin
      return 0;
    end
    if (index > $clog2(bist_depth(macro))) begin
      return bist_depth(macro) - 1;
    end
    return 1 << (index - 1);
  endfunction

  // write one byte, or with enable low offer a cycle that is no access
  task automatic bist_write(int macro, int address, logic [7:0] value, logic enable = 1'b1);
    bist_sel = 3'(macro);
    bist_addr = 9'(address);
    bist_din = value;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_men = enable;
    step();
    bist_men = 1'b0;
    bist_wen = 1'b0;
  endtask

  // Hold an access on the bus while bist_en falls. The macros' models flag any access
  // next to a BIST_EN change, which the block must hold off.
  task automatic bist_switch_off(int macro, bit write);
    bist_sel = 3'(macro);
    bist_addr = 9'd3;
    bist_din = 8'h1b;
    bist_wen = write;
    bist_ren = !write;
    bist_men = 1'b1;
    repeat (2) step();
    bist_en = 1'b0;
    repeat (3) step();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    step();
    bist_en = 1'b1;
    repeat (3) step();
  endtask

  // read the pattern addresses back to back, one byte slice per burst
  task automatic bist_read_burst(int macro, int slice);
    int         count;
    int         read;
    int         address;
    logic [7:0] want;
    count = macro < 6 ? $clog2(bist_depth(macro)) + 2 : 2;
    bist_sel = 3'(macro);
    bist_slice = 3'(slice);
    bist_wen = 1'b0;
    for (int i = 0; i < count + 3; i++) begin
      bist_men = i < count;
      bist_ren = i < count;
      bist_addr = i < count ? 9'(bist_address(macro % 6, i)) : '0;
      step();

      // a read sampled at edge n shows its byte after edge n + 3
      read = i - 3;
      if (read >= 0) begin
        address = bist_address(macro % 6, read);
        want = macro < 6 && slice < bist_slices(macro) ? bist_pattern(macro, read) : 8'h00;
        if (bist_dout !== want) begin
          fail($sformatf("bist macro %0d address %0d slice %0d: expected %02h, actual %02h", macro, address, slice, want, bist_dout));
        end else begin
          words_checked++;
        end
      end
    end
    bist_men = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic run_bist();
    int addresses;
    rst_n = 1'b0;
    repeat (8) step();

    // raise bist_en under a held read of bank 0; the block must keep the access off the
    // edge at which BIST_EN rises and the one after it
    bist_sel = 3'd0;
    bist_addr = '0;
    bist_ren = 1'b1;
    bist_men = 1'b1;
    bist_en = 1'b1;
    repeat (3) step();
    bist_men = 1'b0;
    bist_ren = 1'b0;
    step();
    $display("%s: bist_en raised with a read held on the bus, cycle %0d", run_name, cycle);

    // fill the banks with epoch 1 so that a missing clear shows in the first zone
    for (int macro = 0; macro < 4; macro++) begin
      for (int address = 0; address < 512; address++) begin
        bist_write(macro, address, 8'h1b);
      end
      step();
    end
    $display("%s: banks filled through the BIST bus, cycle %0d", run_name, cycle);

    // switch BIST off under a held read, then a held write, of every macro
    for (int macro = 0; macro < 6; macro++) begin
      bist_switch_off(macro, 1'b0);
      bist_switch_off(macro, 1'b1);
    end
    $display("%s: bist_en switched with accesses held on the bus, cycle %0d", run_name, cycle);

    // write every macro before reading any, so that aliasing shows
    for (int macro = 0; macro < 6; macro++) begin
      addresses = $clog2(bist_depth(macro)) + 2;
      for (int index = 0; index < addresses; index++) begin
        bist_write(macro, bist_address(macro, index), bist_pattern(macro, index));
      end
      step();
    end

    // offer the inverted pattern with bist_men low, which must not write
    for (int macro = 0; macro < 6; macro++) begin
      addresses = $clog2(bist_depth(macro)) + 2;
      for (int index = 0; index < addresses; index++) begin
        bist_write(macro, bist_address(macro, index), ~bist_pattern(macro, index), 1'b0);
      end
      step();
    end
    for (int macro = 0; macro < 8; macro++) begin
      for (int slice = 0; slice < 8; slice++) begin
        bist_read_burst(macro, slice);
      end
      $display("%s: select %0d read back through the BIST bus, cycle %0d", run_name, macro, cycle);
    end

    // leave BIST with the macros idle around the switch
    repeat (3) step();
    bist_en = 1'b0;
    repeat (3) step();
    bist_sel = '0;
    bist_addr = '0;
    bist_din = '0;
    bist_slice = '0;
    rst_n = 1'b1;
    repeat (2) step();

    // run hotbin with random BIST accesses offered in every cycle
    bist_noise = 1'b1;
    run_case("hotbin", ReadyHigh, GapNone);
    bist_noise = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // test sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    run_name = test_name;
    if (test_name == "random") begin
      run_name = $sformatf("random seed %0d", seed);
    end
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    $display("%s: period %0.3f ns, reset %0d cycles", run_name, period_ns, reset_edges);

    case (test_name)
      "workload": begin
        run_workload();
      end
      "random": begin
        apply_reset(reset_edges);
        run_case("random_a", ReadyRandom, GapRandom);
        apply_reset(reset_edges);
        run_case("random_b", ReadyRandom, GapRandom);
      end
      "hotbin", "halves": begin
        apply_reset(reset_edges);
        run_case(test_name, ReadyHigh, GapNone);
      end
      "config": begin
        apply_reset(reset_edges);
        run_case("config", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        run_case("epoch", ReadyHigh, GapNone);
      end
      "order": begin
        apply_reset(reset_edges);
        run_case("order_a", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        run_case("order_b", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        run_case("rank_end", ReadyHigh, GapNone);
      end
      "drops": begin
        apply_reset(reset_edges);
        run_case("drops", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        backups = 0;
        run_case("drops", ReadyStretches, GapNone);
        if (backups == 0) begin
          fail($sformatf("case drops: the input never stalled for %0d cycles behind held results", BackupCycles));
        end
      end
      "corner": begin
        apply_reset(reset_edges);
        run_case("arcwrap", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        run_case("mincount0", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        run_case("zone_rules", ReadyHigh, GapNone);
        apply_reset(reset_edges);
        run_case("saturate", ReadyHigh, GapNone);
      end
      "reset": begin
        run_reset();
      end
      "start": begin
        run_start();
      end
      "strong": begin
        run_strong();
      end
      "bist": begin
        run_bist();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
