// Deep-alignment derivative partition testbench

`timescale 1ps/1ps

module mrc_channel_deep_tb;

  localparam int MAX_CYCLES = 524288;
  localparam int MAX_CHANGES = 65536;
  localparam int HEADER_WORDS = 4;
  localparam int CHANGE_WORDS = HEADER_WORDS + 3 * MAX_CHANGES;
  localparam int MAX_MISMATCHES = 4;
  localparam int CHECK_FROM = 1;

  // Fields of the change file
  localparam int WEIGHT = 1;
  localparam int DELAY_OFFSET = 2;
  localparam int STAT_SEL = 3;
  localparam int LOOP_KP = 4;
  localparam int LOOP_KI = 5;
  localparam int LOOP_ENABLE = 6;
  localparam int STAT = 7;

  // Bits of a cycle word
  localparam int TEST_MODE_BIT = 27;
  localparam int STOPPED_BIT = 26;
  localparam int RESET_BIT = 25;
  localparam int VALID_BIT = 24;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic [7:0]  adc_i = '0;
  logic [7:0]  adc_q = '0;
  logic        adc_valid = 1'b0;
  logic [23:0] wsample;
  logic        wsample_valid;
  logic [31:0] stat;
  logic [23:0] weight = '0;
  logic [1:0]  decision = '0;
  logic        decision_valid = 1'b0;
  logic [10:0] delay_offset = '0;
  logic [1:0]  stat_sel = '0;
  logic [15:0] loop_kp = '0;
  logic [15:0] loop_ki = '0;
  logic        loop_enable = 1'b0;

  mrc_channel_deep dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .wsample        (wsample),
    .wsample_valid  (wsample_valid),
    .stat           (stat),
    .weight         (weight),
    .decision       (decision),
    .decision_valid (decision_valid),
    .delay_offset   (delay_offset),
    .stat_sel       (stat_sel),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .loop_enable    (loop_enable)
  );

  // Run settings and files
  string       test_name = "";
  string       case_dir = "tests/channel_deep";
  real         period_ns = 6.25;
  longint      period = 6_250;
  int          run_cycles = 0;
  int          change_count = 0;
  bit          finished = 1'b0;
  logic [47:0] cycle_words [MAX_CYCLES];
  logic [31:0] change_words [CHANGE_WORDS];

  // Run state
  int          slot = 0;
  int          change_next = 0;
  int          mismatches = 0;
  int          edges = 0;
  int          symbols = 0;
  int          since_reset = -1;
  logic [31:0] stat_expected = '0;
  logic [1:0]  sel_held = '0;
  logic [1:0]  sel_before = '0;
  bit          reset_state = 1'b1;
  bit          stopped = 1'b0;

  task automatic finish_run(bit failed, string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failed) begin
      $display("BENCH FAIL: %s (%s, cycle %0d)", reason, test_name, slot);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(string reason);
    finish_run(1'b1, reason);
  endtask

  // Load the run
  task automatic load_run();
    string path;
    int file;

    path = {case_dir, "/", test_name, ".changes"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(file);
    $readmemh(path, change_words);
    run_cycles = int'(change_words[0]);
    change_count = int'(change_words[1]);
    if ($isunknown(change_words[0]) || run_cycles < 8 || run_cycles > MAX_CYCLES) begin
      fail($sformatf("bad run length %0d in %s", run_cycles, path));
      return;
    end
    if ($isunknown(change_words[1]) || change_count > MAX_CHANGES) begin
      fail($sformatf("bad change count %0d in %s", change_count, path));
      return;
    end

    path = {case_dir, "/", test_name, ".cycles"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(file);
    $readmemh(path, cycle_words, 0, run_cycles - 1);
    $display("run %s: %0d cycles, %0d changes of the slow inputs and stat", test_name,
             run_cycles, change_count);
  endtask

  function automatic string failed_checks();
    if (mismatches == 1) begin
      return "1 check failed";
    end
    return $sformatf("%0d checks failed", mismatches);
  endfunction

  // Report a difference, and end the run after a few
  task automatic mismatch(string port, logic [63:0] actual, logic [63:0] want);
    if (since_reset < 0) begin
      $display("cycle %0d (in reset): %s is %0h, expected %0h", slot, port, actual, want);
    end else begin
      $display("cycle %0d (%0d after reset): %s is %0h, expected %0h", slot, since_reset, port,
               actual, want);
    end
    mismatches++;
    if (mismatches >= MAX_MISMATCHES) begin
      fail(failed_checks());
    end
  endtask

  // Apply the slow inputs and the expected stat of this cycle
  task automatic apply_changes();
    while (change_next < change_count
           && int'(change_words[HEADER_WORDS + 3 * change_next]) == slot) begin
      logic [31:0] value = change_words[HEADER_WORDS + 3 * change_next + 2];
      case (int'(change_words[HEADER_WORDS + 3 * change_next + 1]))
        WEIGHT:       weight = value[23:0];
        DELAY_OFFSET: begin
          if (value > 32'd2047) begin
            fail($sformatf("delay_offset %0d in the change file is wider than 11 bits", value));
          end
          delay_offset = value[10:0];
        end
        STAT_SEL:     stat_sel = value[1:0];
        LOOP_KP:      loop_kp = value[15:0];
        LOOP_KI:      loop_ki = value[15:0];
        LOOP_ENABLE:  loop_enable = value[0];
        STAT:         stat_expected = value;
        default:      fail($sformatf("unknown change field %0d", change_words[HEADER_WORDS + 3 * change_next + 1]));
      endcase
      change_next++;
    end
  endtask

  // Compare every output with the model and with the rules that need none
  task automatic check_outputs(logic [47:0] word);
    if ($isunknown({wsample, wsample_valid, stat, scan_out})) begin
      mismatch("an output", 64'hx, 64'h0);
      return;
    end

    // Expect every output at 0 in reset. Compare scan_out only here,
    // because the chains stitched in layout drive it from their last flops.
    if (reset_state) begin
      if (wsample != '0) begin
        mismatch("wsample in reset", 64'(wsample), 64'h0);
      end
      if (wsample_valid) begin
        mismatch("wsample_valid in reset", 64'h1, 64'h0);
      end
      if (stat != '0) begin
        mismatch("stat in reset", 64'(stat), 64'h0);
      end
      if (scan_out != '0) begin
        mismatch("scan_out in reset", 64'(scan_out), 64'h0);
      end
      return;
    end

    // Compare with the model
    if (wsample != word[23:0]) begin
      mismatch("wsample", 64'(wsample), 64'(word[23:0]));
    end
    if (wsample_valid != word[VALID_BIT]) begin
      mismatch("wsample_valid", 64'(wsample_valid), 64'(word[VALID_BIT]));
    end
    if (stat != stat_expected) begin
      mismatch("stat", 64'(stat), 64'(stat_expected));
    end

    // Zero an invalid sample and the stat of stat_sel 3
    if (!wsample_valid && wsample != '0) begin
      mismatch("wsample while wsample_valid is 0", 64'(wsample), 64'h0);
    end
    if (sel_before == 2'd3 && stat != '0) begin
      mismatch("stat after stat_sel 3", 64'(stat), 64'h0);
    end
  endtask

  // Count a rising edge and follow the registered stat_sel
  task automatic take_edge();
    edges++;
    if (!rst_n) begin
      return;
    end
    reset_state = 1'b0;
    since_reset++;
    if (decision_valid) begin
      symbols++;
    end
    sel_before = sel_held;
    sel_held = stat_sel;
  endtask

  task automatic end_checks();
    $display("run end at cycle %0d: %0d edges, %0d symbols, %0d mismatches", run_cycles, edges,
             symbols, mismatches);
    $display("FIGURE cycles %0d", run_cycles);
    if (test_name == "workload") begin
      if (symbols == 0) begin
        fail("no symbol reached the partition");
        return;
      end
      $display("FIGURE cycles_per_symbol %0.4f", real'(run_cycles) / real'(symbols));
    end
    if (change_next != change_count) begin
      fail($sformatf("%0d of %0d changes applied", change_next, change_count));
    end
    if (mismatches > 0) begin
      fail(failed_checks());
    end
    finish_run(1'b0, "");
  endtask

  // Run every cycle: edge, reset and test mode, inputs, check
  initial begin
    longint quarter;
    longint half;
    longint check_at;
    logic [47:0] word;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (period < 8) begin
      fail($sformatf("clk_core period of %0d ps is too short", period));
    end
    load_run();
    if (finished) begin
      $finish;
    end
    quarter = period / 4;
    half = period / 2;
    check_at = period - period / 8;

    // Start the watchdog
    fork
      begin
        #(longint'(run_cycles + 16) * period);
        fail("watchdog: the run did not end");
      end
    join_none

    // Assert the reset by an edge, so that a random start sees it
    #(half);
    rst_n = 1'b0;
    #(period - half);

    for (slot = 0; slot < run_cycles; slot++) begin
      word = cycle_words[slot];

      if (word[STOPPED_BIT] != stopped) begin
        stopped = word[STOPPED_BIT];
        if (stopped) begin
          $display("cycle %0d: clk_core stopped", slot);
        end else begin
          $display("cycle %0d: clk_core restarted", slot);
        end
      end
      if (!stopped) begin
        clk_core = 1'b1;
        take_edge();
      end
      #(quarter);

      if (word[RESET_BIT]) begin
        if (rst_n && word[TEST_MODE_BIT]) begin
          $display("cycle %0d: rst_n asserted in test mode", slot);
        end else if (rst_n) begin
          $display("cycle %0d: rst_n asserted", slot);
        end
        rst_n = 1'b0;
        reset_state = 1'b1;
        since_reset = -1;
        sel_held = '0;
        sel_before = '0;
      end else if (!rst_n) begin
        rst_n = 1'b1;
        since_reset = 0;
        if (word[STOPPED_BIT]) begin
          $display("cycle %0d: rst_n released with the clock stopped", slot);
        end else begin
          $display("cycle %0d: rst_n released", slot);
        end
      end
      test_mode = word[TEST_MODE_BIT];
      #(half - quarter);

      clk_core = 1'b0;
      adc_i = word[47:40];
      adc_q = word[39:32];
      adc_valid = word[31];
      decision_valid = word[30];
      decision = word[29:28];
      apply_changes();
      #(check_at - half);

      if (slot >= CHECK_FROM) begin
        check_outputs(word);
      end
      if (slot > 0 && slot % (run_cycles / 8) == 0) begin
        $display("cycle %0d of %0d: %0d symbols, %0d mismatches", slot, run_cycles, symbols,
                 mismatches);
      end
      #(period - check_at);
    end
    end_checks();
  end

endmodule
