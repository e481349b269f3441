// Event position CORDIC testbench

module crete_sll_cordic_tb;

  logic        clk;

  logic        scan_en;
  logic        rst;
  logic        in_valid;
  logic        in_ready;
  logic [14:0] in_radius;
  logic [15:0] in_angle;
  logic        in_strong;
  logic [7:0]  in_amplitude;
  logic [7:0]  in_radius_bin;
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_x;
  logic [15:0] out_y;
  logic        out_strong;
  logic [15:0] out_angle;
  logic [7:0]  out_amplitude;
  logic [7:0]  out_radius_bin;
  logic        idle;

  logic [15:0] vector_radius[$];
  logic [15:0] vector_angle[$];
  logic [3:0]  vector_strong[$];
  logic [7:0]  vector_amplitude[$];
  logic [7:0]  vector_radius_bin[$];
  logic [15:0] vector_x[$];
  logic [15:0] vector_y[$];

  int sent;
  int received;
  int errors;
  int cycle;
  int last_accept;
  int spacing_checked;
  int full_rate_events;
  bit stress;
  bit offer_pending;

  crete_sll_cordic dut (.*);

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Read the vectors
  initial begin
    string path;
    int file;
    int fields;
    logic [15:0] radius;
    logic [15:0] angle;
    logic [3:0] strong_flag;
    logic [7:0] amplitude;
    logic [7:0] radius_bin;
    logic [15:0] x;
    logic [15:0] y;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", radius, angle, strong_flag, amplitude, radius_bin, x, y);
      if (fields == 7) begin
        vector_radius.push_back(radius);
        vector_angle.push_back(angle);
        vector_strong.push_back(strong_flag);
        vector_amplitude.push_back(amplitude);
        vector_radius_bin.push_back(radius_bin);
        vector_x.push_back(x);
        vector_y.push_back(y);
      end
    end
    $fclose(file);
    if (vector_x.size() == 0) begin
      $fatal(1, "FAIL: no vectors in %s", path);
    end
    $display("cordic tb: %0d vectors", vector_x.size());
  end

  // Drive events, at full rate first and then with gaps and back-pressure
  assign in_radius = vector_radius.size() > sent ? vector_radius[sent][14:0] : '0;
  assign in_angle = vector_angle.size() > sent ? vector_angle[sent] : '0;
  assign in_strong = vector_strong.size() > sent ? vector_strong[sent][0] : 1'b0;
  assign in_amplitude = vector_amplitude.size() > sent ? vector_amplitude[sent] : '0;
  assign in_radius_bin = vector_radius_bin.size() > sent ? vector_radius_bin[sent] : '0;

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b0;
    sent = 0;
    received = 0;
    errors = 0;
    cycle = 0;
    last_accept = 0;
    spacing_checked = 0;
    full_rate_events = 2000;
    stress = 1'b0;
    offer_pending = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!idle || out_valid) begin
      $error("FAIL: not idle after reset");
      errors++;
    end
    while (sent < vector_x.size()) begin
      @(negedge clk);
      stress = sent >= full_rate_events;
      in_valid = stress ? (offer_pending || $urandom_range(3) != 0) : 1'b1;
      out_ready = stress ? ($urandom_range(4) != 0) : 1'b1;
    end
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (40) @(negedge clk);
    if (received != vector_x.size()) begin
      $error("FAIL: %0d results for %0d events", received, vector_x.size());
      errors++;
    end
    if (!idle) begin
      $error("FAIL: not idle after the last result");
      errors++;
    end
    $display("cordic tb: %0d results checked, %0d spacings of 8 cycles", received, spacing_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Count accepted events and check their spacing at full rate
  always @(posedge clk) begin
    offer_pending <= in_valid && !in_ready;
    if (!rst && in_valid && in_ready) begin
      if (!stress && sent > 1 && cycle - last_accept != 8) begin
        $error("FAIL: event %0d accepted %0d cycles after the previous one", sent, cycle - last_accept);
        errors++;
      end
      spacing_checked <= spacing_checked + (!stress && sent > 1);
      last_accept <= cycle;
      sent <= sent + 1;
      if ((sent + 1) % 20000 == 0) begin
        $display("cordic tb: %0d events sent, %0d checked", sent + 1, received);
      end
    end
  end

  // Check results in order
  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (received >= vector_x.size()) begin
        $error("FAIL: result with no event");
        errors++;
      end else if (out_x !== vector_x[received] || out_y !== vector_y[received] ||
                   out_strong !== vector_strong[received][0] || out_angle !== vector_angle[received] ||
                   out_amplitude !== vector_amplitude[received] ||
                   out_radius_bin !== vector_radius_bin[received]) begin
        if (errors < 10) begin
          $error("FAIL: event %0d r=%0d a=%h: got x=%0d y=%0d, expected x=%0d y=%0d", received,
                 vector_radius[received], vector_angle[received], $signed(out_x), $signed(out_y),
                 $signed(vector_x[received]), $signed(vector_y[received]));
        end
        errors++;
      end
      received <= received + 1;
    end
  end

  // Stop a hung run
  initial begin
    #50ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
