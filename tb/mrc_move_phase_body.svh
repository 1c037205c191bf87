// Symbol phase testbench body

  localparam longint DEC_HALF = 5_000;
  localparam longint REG_HALF = 20_000;
  localparam longint RELEASE_PS = 250_000;
  localparam int     START_CYCLE = 100;
  localparam int     ACK_LIMIT = 100;
  localparam int     WORD_RUN = 32;
  localparam int     LIGHT_AFTER = 2_000;

  // Stop trials
  // A trial writes CONTROL only once every ring holds samples of its own,
  // so that no trial reads what the trial before it left in the buffers.
  localparam int     STOP_START = RANGE + 512;
  localparam int     SPARSE_EDGES = 256;
  localparam int     POLL_EDGES = 24;
  localparam int     IDLE_EDGES = 8;
  localparam int     TRIAL_LIMIT = 16;
  localparam longint REG_PERIOD = 2 * REG_HALF;

  // Judged windows
  // LATENCY is about the cycles from a sample at the ADC port to its word
  // at the decoder port, less channel 0's offset. It only centres the
  // search for the best alignment.
  localparam int     WINDOW_SYMBOLS = 4_000;
  localparam int     LATENCY = 20;
  localparam int     ALIGN_SPAN = 64;

  // Stimulus levels
  // Every channel has amplitude 72 with noise of -4 to 3 codes (30 dB), so
  // no noise sample can flip the sign of a symbol sample, and a wrong
  // decision at the decoder port can only come from the transition sample.
  // Every carrier is at phase 0 with no offset: the loops then hold their
  // phase from the first CLOSE on, and a move changes nothing but the
  // sample that the slicer takes.
  localparam int     AMPLITUDE = 72;
  localparam int     NOISE = 4;

  // Register addresses
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] MANUAL = 8'h03;
  localparam logic [7:0] SETTLE = 8'h06;
  localparam logic [7:0] LAGS = 8'h0A;
  localparam logic [7:0] OFFSET = 8'h10;

  // Acquisition states
  localparam int IDLE = 0;
  localparam int CLOSE = 4;
  localparam int TRACK = 5;
  localparam int FADE = 6;
  localparam int MOVE = 7;

  // Decoder stream tracker
  typedef struct {
    logic [63:0] history;
    int          words;
    int          last_word;
    int          last_index;
    bit          armed;
    int          armed_words;
    int          errors;
    int          pending;
    int          unmapped;
    int          repeats;
    int          repeated_words;
    int          gaps;
    int          lost_symbols;
  } tracker_t;

  // Clocks, resets and ports
  logic        clk_core = 1'b0;
  logic        clk_dec = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_dec_n;
  logic        rst_reg_n;
  logic [7:0]  adc_i [4];
  logic [7:0]  adc_q [4];
  logic        adc_valid [4];
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  // Run settings
  string       test_name = "";
  real         period_ns = 6.25;
  longint      core_period = 6_250;
  int          release_cycle = 0;
  int          cycle = -1;
  int          run_limit = 0;
  int          cycle_limit = 20_000;
  string       waiting_for = "the start";
  bit          running = 1'b0;
  bit          finished = 1'b0;
  int          failures = 0;
  string       first_failure = "";

  // Stimulus
  int          delay [4] = '{0, 0, 0, 0};
  bit          noise_only = 1'b0;
  int          light_at = -1;
  logic [31:0] symbol_seed = 32'h0000_0018;
  localparam logic [31:0] NOISE_START [4] = '{32'h1B87_3593, 32'h7FEB_352D, 32'h68E3_1DA4, 32'h0B5C_F0A1};
  logic [31:0] noise_state [4] = NOISE_START;
  logic [1:0]  symbols [];
  int          index_of [longint];
  int          collisions = 0;

  // Acquisition pace read from the block
  int          lags = 0;
  int          sweep_cycles = 0;
  int          settle_cycles = 0;

  // Last register poll
  logic [15:0] status = 16'h0000;
  int          state = IDLE;
  int          offset_zero = -1;
  int          moves = 0;

  // Decoder stream and the window of words under judgement
  tracker_t    stream;
  bit          window_open = 1'b0;
  int          window_target = 0;
  int          window_first_cycle = -1;
  logic [1:0]  window_words [$];
  tracker_t    window_start;
  tracker_t    window_finish;
  logic [31:0] stream_sum = '0;
  real         last_percent = 0.0;

  // Stop trials: clocks that restart with every trial, one stretched
  // clk_reg low phase, and the polls of the first trial
  bit          clocks_on = 1'b0;
  int          clocks_live = 0;
  int          reg_edges = 0;
  int          request_edge = -1;
  int          stretch_edge = -1;
  longint      stretch_ps = 0;
  int          trial = -1;
  longint      total_cycles = 0;
  int          track_edge = -1;
  int          move_edge = -1;
  int          record_edge [$];
  int          record_cycle [$];
  logic [15:0] record_status [$];
  int          record_words [$];
  logic [31:0] record_sum [$];
  longint      trial_stop_ps [$];
  bit          trial_shifted [$];
  logic [15:0] trial_manual [$];
  real         trial_percent [$];
  int          trial_cycles [$];

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int clamp_8(int x);
    return x > 127 ? 127 : (x < -128 ? -128 : x);
  endfunction

  function automatic int noise_of(logic [31:0] state);
    return (int'($signed(state[31:24])) * NOISE) >>> 7;
  endfunction

  function automatic string state_name(int code);
    case (code)
      0:       return "IDLE";
      1:       return "SEARCH";
      2:       return "REBASE";
      3:       return "PHASE";
      4:       return "CLOSE";
      5:       return "TRACK";
      6:       return "FADE";
      default: return "MOVE";
    endcase
  endfunction

  // Shaped waveform: the odd sample is the mean of its two symbols
  function automatic int shaped(int m, int part);
    int now;
    int next;

    if (m < 0) begin
      return 0;
    end
    now = symbols[m >>> 1][part] ? -AMPLITUDE : AMPLITUDE;
    if (m % 2 == 0) begin
      return now;
    end
    next = symbols[(m >>> 1) + 1][part] ? -AMPLITUDE : AMPLITUDE;
    return (now + next) / 2;
  endfunction

  // Report once, because the simulator still completes the time step
  task automatic finish_run(bit failed, string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    running = 1'b0;
    if (failed) begin
      $display("BENCH FAIL: %s (%s, cycle %0d)", reason, test_name, cycle);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(string reason);
    finish_run(1'b1, reason);
  endtask

  // Note a failed outcome and go on, so that the run reports every one
  task automatic check(bit good, string what);
    if (good) begin
      $display("check passed: %s", what);
    end else begin
      $display("check failed: %s", what);
      if (failures == 0) begin
        first_failure = what;
      end
      failures++;
    end
  endtask

  // Fill the symbol stream and its index
  task automatic prepare(int count);
    logic [31:0] state = symbol_seed;
    logic [63:0] key = '0;

    symbols = new[count];
    for (int index = 0; index < count; index++) begin
      state = xorshift(state);
      symbols[index] = state[1:0];
    end

    // A run of 32 decisions names the index of its last symbol
    index_of.delete();
    for (int index = 0; index < count; index++) begin
      key = {key[61:0], symbols[index]};
      if (index >= WORD_RUN - 1) begin
        if (index_of.exists(longint'(key))) begin
          index_of[longint'(key)] = -1;
          collisions++;
        end else begin
          index_of[longint'(key)] = index;
        end
      end
    end
    $display("%0d symbols, %0d runs of %0d shared by two places", count, collisions, WORD_RUN);
  endtask

  // Follow one decoded symbol: map it back to its index in the sent stream
  // and classify the step from the last mapped symbol
  function automatic void track(inout tracker_t tracker, input logic [1:0] decision,
                                input string label);
    int position;
    int index;
    int word_step;
    int index_step;
    int predicted;

    tracker.history = {tracker.history[61:0], decision};
    position = tracker.words;
    tracker.words++;

    if (tracker.armed) begin
      tracker.armed_words++;
      if (tracker.last_word >= 0) begin
        predicted = tracker.last_index + position - tracker.last_word;
        if (predicted < 0 || predicted >= symbols.size() || symbols[predicted] != decision) begin
          tracker.pending++;
        end
      end
    end

    if (tracker.words < WORD_RUN) begin
      return;
    end
    if (!index_of.exists(longint'(tracker.history)) || index_of[longint'(tracker.history)] < 0) begin
      tracker.unmapped++;
      return;
    end

    // Wrong decisions count once the next mapped symbol shows that no
    // symbol was skipped or repeated in between
    index = index_of[longint'(tracker.history)];
    if (tracker.last_word >= 0) begin
      word_step = position - tracker.last_word;
      index_step = index - tracker.last_index;
      if (index_step == word_step) begin
        tracker.errors += tracker.pending;
      end
      if (index_step < word_step) begin
        tracker.repeats++;
        tracker.repeated_words += word_step - index_step;
        $display("%s: word %0d is symbol %0d, after symbol %0d at word %0d; words over the symbols sent: %0d",
                 label, position, index, tracker.last_index, tracker.last_word, word_step - index_step);
      end else if (index_step > word_step) begin
        tracker.gaps++;
        tracker.lost_symbols += index_step - word_step;
        $display("%s: word %0d is symbol %0d, after symbol %0d at word %0d; symbols lost: %0d",
                 label, position, index, tracker.last_index, tracker.last_word, index_step - word_step);
      end
    end
    tracker.pending = 0;
    tracker.last_word = position;
    tracker.last_index = index;
  endfunction

  function automatic tracker_t new_tracker();
    tracker_t tracker;
    tracker.history = '0;
    tracker.words = 0;
    tracker.last_word = -1;
    tracker.last_index = -1;
    tracker.armed = 1'b0;
    tracker.armed_words = 0;
    tracker.errors = 0;
    tracker.pending = 0;
    tracker.unmapped = 0;
    tracker.repeats = 0;
    tracker.repeated_words = 0;
    tracker.gaps = 0;
    tracker.lost_symbols = 0;
    return tracker;
  endfunction

  // Show that the mapping tells a clean stream from a duplicated word, a
  // skipped run and a jump back
  task automatic check_mapping();
    tracker_t clean = new_tracker();
    tracker_t doubled = new_tracker();
    tracker_t skipped = new_tracker();
    tracker_t back = new_tracker();
    tracker_t flipped = new_tracker();

    clean.armed = 1'b1;
    for (int index = 1000; index < 1200; index++) begin
      track(clean, symbols[index], "mapping check, clean");
    end
    for (int index = 2000; index < 2200; index++) begin
      track(doubled, symbols[index], "mapping check, word 2100 twice");
      if (index == 2100) begin
        track(doubled, symbols[index], "mapping check, word 2100 twice");
      end
    end
    for (int index = 3000; index < 3200; index++) begin
      if (index < 3100 || index >= 3110) begin
        track(skipped, symbols[index], "mapping check, 3100 to 3109 skipped");
      end
    end
    for (int index = 4000; index < 4150; index++) begin
      track(back, symbols[index], "mapping check, back from 4149 to 4100");
    end
    for (int index = 4100; index < 4200; index++) begin
      track(back, symbols[index], "mapping check, back from 4149 to 4100");
    end
    flipped.armed = 1'b1;
    for (int index = 5000; index < 5200; index++) begin
      track(flipped, index == 5100 ? ~symbols[index] : symbols[index], "mapping check, 5100 wrong");
    end

    if (clean.repeats != 0 || clean.gaps != 0 || clean.errors != 0 || clean.unmapped != 0
        || doubled.repeats != 1 || doubled.repeated_words != 1 || doubled.gaps != 0
        || skipped.gaps != 1 || skipped.lost_symbols != 10 || skipped.repeats != 0
        || back.repeats != 1 || back.repeated_words != 50 || back.gaps != 0
        || flipped.errors != 1 || flipped.repeats != 0 || flipped.gaps != 0) begin
      fail("the symbol mapping misjudges its own test streams");
    end
    $display("mapping check: the clean stream passes; the duplicated word gives 1 extra word, the skip 10 lost symbols, the jump back 50 repeated symbols and the wrong decision 1 error");
  endtask

  // Start the run
  initial begin
    rst_core_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_reg_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      adc_i[k] = '0;
      adc_q[k] = '0;
      adc_valid[k] = 1'b0;
    end
    stream = new_tracker();
    stream.armed = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%h", symbol_seed));
    core_period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (core_period < 2 || core_period % 2 != 0) begin
      fail($sformatf("clk_core period %0d ps is not an even number of ps", core_period));
    end

    // Hold the resets at least 200 ns, and off the 5 ns grid of the other clocks
    release_cycle = int'((RELEASE_PS + core_period - 1) / core_period) - 1;
    if ((longint'(release_cycle + 1) * core_period) % 5_000 == 0) begin
      release_cycle++;
    end

    // Set up the case: five sweeps of the search, two rounds in TRACK
    run_limit = 8 * 20 * RANGE + 40_000;
    case (test_name)
      "odd": begin
        delay = ODD_DELAY;
        noise_only = 1'b1;
      end
      "even": begin
        delay = EVEN_DELAY;
        noise_only = 1'b1;
      end
      "join": begin
        delay = JOIN_DELAY;
      end
      "stop": begin
        delay = ODD_DELAY;
        noise_only = 1'b1;
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    if (finished) begin
      $finish;
    end
    $display("case %s on %s: delays %0d %0d %0d, channel 3 %s, symbol seed %08h, clk_core %0d ps",
             test_name, PRODUCT, delay[0], delay[1], delay[2],
             noise_only ? "noise alone" : $sformatf("dark, then the symbols at delay %0d", delay[3]),
             symbol_seed, core_period);
    prepare(run_limit / 2 + 4);
    check_mapping();
    if (test_name == "stop") begin
      run_stop();
    end else begin
      run_cases();
    end
  end

  // Odd, even and join: one pass from reset
  task automatic run_cases();
    running = 1'b1;

    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      forever #(DEC_HALF) clk_dec = ~clk_dec;
      forever #(REG_HALF) clk_reg = ~clk_reg;
      begin
        #(longint'(run_limit + 1_000) * core_period);
        fail("watchdog: the run did not end");
      end
    join_none

    // Judge every word from the first one to the first move
    open_window(0);

    wait (cycle >= START_CYCLE);
    if (test_name == "join") begin
      run_join();
    end else begin
      run_moves();
    end
    check(stream.repeats == 0, $sformatf("%0d repeats (%0d words) over the run, none expected", stream.repeats,
                                         stream.repeated_words));
    $display("run end at cycle %0d: %0d decoder words, %0d gaps (%0d symbols lost)", cycle, stream.words,
             stream.gaps, stream.lost_symbols);
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0) begin
      fail($sformatf("%0d checks failed, first: %s", failures, first_failure));
    end
    finish_run(1'b0, "");
  endtask

  // Count core cycles
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Release the resets, drive the ADC inputs and mind the time
  always @(negedge clk_core) begin
    if (running && cycle >= 0) begin
      if (cycle == release_cycle) begin
        rst_core_n = 1'b1;
        rst_dec_n = 1'b1;
        rst_reg_n = 1'b1;
      end
      drive_adc(cycle);
      if (cycle > cycle_limit || cycle >= run_limit) begin
        fail($sformatf("watchdog: no %s by cycle %0d", waiting_for, cycle));
      end
      if (cycle > 0 && cycle % 20_000 == 0) begin
        $display("cycle %0d: %0d decoder words, waiting for %s", cycle, stream.words, waiting_for);
      end
    end
  end

  task automatic drive_adc(int t);
    for (int k = 0; k < 4; k++) begin
      int m = t - delay[k];
      int sample_i = shaped(m, 1);
      int sample_q = shaped(m, 0);

      noise_state[k] = xorshift(noise_state[k]);
      sample_i = clamp_8(sample_i + noise_of(noise_state[k]));
      if (k == 3 && noise_only) begin
        sample_i = int'($signed(noise_state[k][31:24]));
      end
      noise_state[k] = xorshift(noise_state[k]);
      sample_q = clamp_8(sample_q + noise_of(noise_state[k]));
      if (k == 3 && noise_only) begin
        sample_q = int'($signed(noise_state[k][31:24]));
      end

      // Channel 3 of the join case stays dark until it is lit in TRACK
      if (k == 3 && !noise_only && (light_at < 0 || t < light_at)) begin
        adc_i[k] = 8'h00;
        adc_q[k] = 8'h00;
        adc_valid[k] = 1'b0;
      end else begin
        adc_i[k] = sample_i[7:0];
        adc_q[k] = sample_q[7:0];
        adc_valid[k] = 1'b1;
      end
    end
  endtask

  // Take decoder words once the resets have acted
  always @(posedge clk_dec) begin
    if (running && cycle > release_cycle + 8) begin
      if ($isunknown(dec_valid)) begin
        fail("dec_valid is unknown");
      end else if (dec_valid && dec_ready) begin
        if ($isunknown(dec_data)) begin
          fail($sformatf("dec_data %h has unknown bits", dec_data));
        end
        take_word({dec_data[31], dec_data[15]});
      end
    end
  end

  // Count a window's mapping from its 32nd word, the first whose run of 32
  // decisions lies wholly inside it
  task automatic take_word(logic [1:0] decision);
    if (window_open && window_words.size() == WORD_RUN - 1) begin
      window_start = stream;
    end
    track(stream, decision, $sformatf("cycle %0d", cycle));
    stream_sum = stream_sum * 32'd1_000_003 + 32'(decision);
    if (!window_open) begin
      return;
    end
    if (window_words.size() == 0) begin
      window_first_cycle = cycle;
    end
    window_words.push_back(decision);
    if (window_target > 0 && window_words.size() >= window_target) begin
      window_finish = stream;
      window_open = 1'b0;
    end
  endtask

  // A target of 0 keeps the window open until it is closed
  task automatic open_window(int target);
    window_words.delete();
    window_target = target;
    window_first_cycle = -1;
    window_start = stream;
    window_open = 1'b1;
  endtask

  task automatic close_window();
    if (window_open) begin
      window_finish = stream;
      window_open = 1'b0;
    end
  endtask

  // Judge the window's words against the sent stream. The fraction right
  // is taken at the best alignment within 64 symbols of the one that the
  // first word's arrival and channel 0's offset give, so that it stays a
  // fair measure when too many decisions are wrong for any run of 32 to
  // map. Every exact window must be right throughout.
  task automatic judge_window(string label, int offset, bit exact);
    int words = window_words.size();
    int estimate;
    int right;
    int best_right = -1;
    int best_first = 0;
    int index;
    int unmapped;
    int errors;
    int repeats;
    real percent;

    if (words < 2 * WORD_RUN) begin
      check(1'b0, $sformatf("%s: %0d words, too few to judge", label, words));
      return;
    end
    estimate = (window_first_cycle - offset - LATENCY) / 2;
    for (int first = estimate - ALIGN_SPAN; first <= estimate + ALIGN_SPAN; first++) begin
      right = 0;
      for (int word = 0; word < words; word++) begin
        index = first + word;
        if (index >= 0 && index < symbols.size() && symbols[index] == window_words[word]) begin
          right++;
        end
      end
      if (right > best_right) begin
        best_right = right;
        best_first = first;
      end
    end
    percent = 100.0 * real'(best_right) / real'(words);
    last_percent = percent;
    unmapped = window_finish.unmapped - window_start.unmapped;
    errors = (window_finish.errors + window_finish.pending) - (window_start.errors + window_start.pending);
    errors = errors < 0 ? 0 : errors;
    repeats = window_finish.repeats - window_start.repeats;
    $display("%s: %0d words from cycle %0d, %0d right at symbol %0d (%0d from the estimate), %0d unmapped, %0d wrong by the mapping, %0d repeats",
             label, words, window_first_cycle, best_right, best_first, best_first - estimate, unmapped, errors,
             repeats);
    $display("FIGURE right_%s_pct %0.3f", label, percent);
    if (exact) begin
      check(best_right == words, $sformatf("%s: %0d of %0d words decide the sent symbol, all expected", label,
                                           best_right, words));
    end else begin
      check(best_right * 1000 >= 999 * words,
            $sformatf("%s: %0d of %0d words right (%0.2f%%), at least 99.9%% expected", label, best_right, words,
                      percent));
    end
    check(unmapped == 0, $sformatf("%s: %0d words whose last 32 decisions are no run of the sent stream", label,
                                   unmapped));
    check(errors * 1000 <= words, $sformatf("%s: %0d of %0d words wrong by the mapping, at most 1 in 1,000",
                                            label, errors, words));
    check(repeats == 0, $sformatf("%s: %0d repeats", label, repeats));
  endtask

  // Four-phase register host
  task automatic transfer(bit write, logic [7:0] address, logic [15:0] wdata, output logic [15:0] rdata);
    int waited = 0;

    @(negedge clk_reg);
    request_edge = reg_edges;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? wdata : 16'h0000;
    reg_req = 1'b1;
    do begin
      @(negedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("watchdog: no reg_ack for the transfer to %02h", address));
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (!write && $isunknown(rdata)) begin
      fail($sformatf("read of %02h returned unknown bits %h", address, rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail("watchdog: reg_ack does not fall");
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    transfer(1'b1, address, data, ignored);
    $display("cycle %0d: wrote %02h = %04h", cycle, address, data);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    transfer(1'b0, address, 16'h0000, data);
  endtask

  // Read the lag count and settle time, which set the acquisition's pace
  task automatic read_pace();
    logic [15:0] value;
    read_register(LAGS, value);
    lags = int'(value);
    if (lags < 1) begin
      fail($sformatf("LAGS reads %0d", lags));
    end
    sweep_cycles = 320 * ((RANGE + lags - 1) / lags) + 64;
    read_register(SETTLE, value);
    settle_cycles = value == 16'h0000 ? 1 : 16 * int'(value);
    $display("cycle %0d: %0d lags, so a sweep lasts %0d cycles; settle time %0d cycles", cycle, lags,
             sweep_cycles, settle_cycles);
  endtask

  // Poll STATUS and channel 0's offset, and report each change
  task automatic poll();
    logic [15:0] value;
    int next_state;

    read_register(STATUS, value);
    next_state = int'(value[2:0]);
    if (value[12:0] != status[12:0]) begin
      $display("cycle %0d: %s, found %b, mask %b, symbol phase %b", cycle, state_name(next_state), value[7:4],
               value[11:8], value[12]);
    end
    status = value;
    state = next_state;
    if (state == IDLE) begin
      fail("the acquisition stopped");
    end
    if (state == FADE) begin
      fail("the block faded, which no channel's power allows");
    end
    read_register(OFFSET, value);
    offset_zero = int'(value);
  endtask

  // Wait for TRACK and return the symbol phase that it runs with
  task automatic await_track(int limit, output bit phase);
    int held = offset_zero;

    waiting_for = "TRACK";
    cycle_limit = cycle + limit;
    do begin
      poll();
      if (held >= 0 && offset_zero != held) begin
        fail($sformatf("channel 0 moved again before TRACK, OFFSET_0 %0d to %0d", held, offset_zero));
      end
    end while (state != TRACK);
    phase = status[12];
    $display("cycle %0d: TRACK with OFFSET_0 %0d, found %b, mask %b, symbol phase %b", cycle, offset_zero,
             status[7:4], status[11:8], phase);
  endtask

  // Wait for the running channels to move. A move changes every kept
  // offset by the same shift in one cycle, and channel 0 is always kept.
  task automatic await_move(bit odd, bit raise, output int shift);
    int offset_before = offset_zero;
    string direction;
    string parity;
    string expected;

    waiting_for = $sformatf("move %0d", moves + 1);
    cycle_limit = cycle + 2 * sweep_cycles + 4 * settle_cycles + 20_000;
    do begin
      poll();
    end while (offset_zero == offset_before);
    moves++;
    shift = offset_zero - offset_before;
    direction = shift > 0 ? "raised" : "based";
    $display("cycle %0d: move %0d seen, OFFSET_0 %0d to %0d, shift %0d towards %s", cycle, moves, offset_before,
             offset_zero, shift, direction);
    parity = odd ? "an odd" : "an even";
    expected = raise ? "raised" : "based";
    check((shift % 2 != 0) == odd, $sformatf("move %0d shifts the channels by %0d, %s shift expected", moves,
                                             shift, parity));
    check((shift > 0) == raise, $sformatf("move %0d towards %s, towards %s expected", moves, direction,
                                          expected));
  endtask

  // Fill a window in TRACK, with no move while it fills
  task automatic fill_window(string label);
    int held = offset_zero;
    int left_at = -1;
    int left_state = TRACK;

    open_window(WINDOW_SYMBOLS);
    waiting_for = $sformatf("%0d words %s", WINDOW_SYMBOLS, label);
    cycle_limit = cycle + 2 * WINDOW_SYMBOLS + 4_000;
    while (window_open) begin
      poll();
      if (state != TRACK && left_at < 0) begin
        left_at = cycle;
        left_state = state;
      end
    end
    check(offset_zero == held, $sformatf("%s: OFFSET_0 %0d after the window, %0d before it: no move expected",
                                         label, offset_zero, held));
    check(left_at < 0, $sformatf("%s: state %s at cycle %0d, TRACK expected while the window fills", label,
                                 state_name(left_state), left_at));
    judge_window(label, held, 1'b0);
  endtask

  // Odd and even: channel 3 carries noise alone, so every round of sweeps
  // ends in a move, towards raised and then towards based
  task automatic run_moves();
    bit odd = test_name == "odd";
    bit phase [3];
    int shift;
    int offset_before;

    read_pace();
    write_register(CONTROL, 16'h0003);
    await_track(6 * sweep_cycles + 40_000, phase[0]);
    check(status[7:4] == 4'b0111, $sformatf("found %b after the search, 0111 expected", status[7:4]));

    for (int number = 1; number <= 2; number++) begin
      offset_before = offset_zero;
      await_move(odd, number == 1, shift);
      if (number == 1) begin
        close_window();
        judge_window("before_move", offset_before, 1'b1);
      end
      await_track(64 + 4 * settle_cycles + 8_000, phase[number]);
      if (odd) begin
        check(phase[number] != phase[number - 1],
              $sformatf("symbol phase %b after move %0d, %b before it: toggled expected", phase[number], number,
                        phase[number - 1]));
      end else begin
        check(phase[number] == phase[number - 1],
              $sformatf("symbol phase %b after move %0d, %b before it: unchanged expected", phase[number],
                        number, phase[number - 1]));
      end
      fill_window($sformatf("after_move_%0d", number));
    end
  endtask

  // Join: channel 3 is dark through the search and lit early in the first
  // round in TRACK, where no based offset reaches it. The round ends in an
  // odd move towards raised, and the next sweep finds it.
  task automatic run_join();
    logic [15:0] value;
    bit phase [2];
    int shift;
    int offset_before;

    read_pace();
    write_register(CONTROL, 16'h0003);
    await_track(6 * sweep_cycles + 40_000, phase[0]);
    check(status[7:4] == 4'b0111, $sformatf("found %b after the search, 0111 expected", status[7:4]));
    light_at = cycle + LIGHT_AFTER;
    $display("cycle %0d: channel 3 lit from cycle %0d", cycle, light_at);

    offset_before = offset_zero;
    await_move(1'b1, 1'b1, shift);
    close_window();
    judge_window("before_move", offset_before, 1'b1);
    await_track(64 + 4 * settle_cycles + 8_000, phase[1]);
    check(phase[1] != phase[0], $sformatf("symbol phase %b after the move, %b before it: toggled expected",
                                          phase[1], phase[0]));

    // Channel 3 found by the next sweep
    offset_before = offset_zero;
    waiting_for = "channel 3 in the mask";
    cycle_limit = cycle + sweep_cycles + 2 * settle_cycles + 8_000;
    do begin
      poll();
      if (offset_zero != offset_before) begin
        fail($sformatf("the channels moved again, OFFSET_0 %0d to %0d, before channel 3 joined", offset_before,
                       offset_zero));
      end
    end while (status[7:4] != 4'b1111 || status[11:8] != 4'b1111 || state != TRACK);
    read_register(OFFSET + 8'd3, value);
    $display("cycle %0d: channel 3 joined at OFFSET_3 %0d, aligned at %0d", cycle, value,
             offset_zero - (delay[3] - delay[0]));
    fill_window("after_join");
  endtask

  // Stop: a write of CONTROL = 0 performed in V0 + 1 of the first move
  // The ports do not show the core cycle in which a write is performed, so
  // each stop time is a trial of its own. A trial restarts the odd case from
  // reset with the same clocks, stimulus and register traffic, checked poll
  // by poll against the first trial, and differs only in when the stop is
  // raised. The request crosses into clk_core through a synchronizer, so the
  // write is performed a fixed number of clk_core edges after the first one
  // that sees it: the cycle never falls when the request comes later, and
  // rises by at most one when it comes less than one period later. A stop
  // performed in V0 or earlier leaves the old offsets and one in V0 + 1 or
  // later the shifted ones. When two stops less than a period apart leave
  // old and shifted offsets, the later was therefore performed in V0 + 1
  // and the earlier in V0. Stretching the clk_reg low phase after the
  // request moves the stop in whole nanoseconds, and bisection narrows the
  // bracket that the first trial's polls give.
  task automatic core_clock();
    clocks_live++;
    while (clocks_on) begin
      #(core_period / 2) clk_core = ~clk_core;
    end
    clocks_live--;
  endtask

  task automatic dec_clock();
    clocks_live++;
    while (clocks_on) begin
      #(DEC_HALF) clk_dec = ~clk_dec;
    end
    clocks_live--;
  endtask

  // Count each falling edge before it happens, so that every process woken
  // by the edge already sees its number
  task automatic reg_clock();
    clocks_live++;
    while (clocks_on) begin
      #(REG_HALF) clk_reg = 1'b1;
      #(REG_HALF);
      reg_edges++;
      clk_reg = 1'b0;
      if (reg_edges == stretch_edge && stretch_ps > 0) begin
        #(stretch_ps);
      end
    end
    clocks_live--;
  endtask

  // Fail and hold the calling process, since the simulator would otherwise
  // let it run on and print after the verdict
  task automatic halt(string reason);
    fail(reason);
    wait (!finished);
  endtask

  // Restart the case from reset with the clocks in their first phase
  task automatic begin_trial();
    rst_core_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_reg_n = 1'b0;
    running = 1'b0;
    clocks_on = 1'b0;
    wait (clocks_live == 0);
    clk_core = 1'b0;
    clk_dec = 1'b0;
    clk_reg = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int k = 0; k < 4; k++) begin
      adc_i[k] = '0;
      adc_q[k] = '0;
      adc_valid[k] = 1'b0;
    end
    #(REG_PERIOD);

    trial++;
    cycle = -1;
    reg_edges = 0;
    request_edge = -1;
    stretch_edge = -1;
    stretch_ps = 0;
    noise_state = NOISE_START;
    stream = new_tracker();
    stream.armed = 1'b1;
    stream_sum = '0;
    window_open = 1'b0;
    status = 16'h0000;
    state = IDLE;
    offset_zero = -1;
    waiting_for = "the start";
    cycle_limit = 20_000;

    running = 1'b1;
    clocks_on = 1'b1;
    fork
      core_clock();
      dec_clock();
      reg_clock();
    join_none
  endtask

  // Keep the first trial's polls, and hold every later trial to them
  task automatic record_poll(int number, logic [15:0] value);
    if (trial == 0) begin
      record_edge.push_back(request_edge);
      record_cycle.push_back(cycle);
      record_status.push_back(value);
      record_words.push_back(stream.words);
      record_sum.push_back(stream_sum);
      return;
    end
    if (number >= record_edge.size()) begin
      halt($sformatf("trial %0d: poll %0d at clk_reg edge %0d, after the first trial's last poll", trial, number,
                     request_edge));
    end else if (request_edge != record_edge[number] || cycle != record_cycle[number]
                 || value != record_status[number] || stream.words != record_words[number]
                 || stream_sum != record_sum[number]) begin
      halt($sformatf("trial %0d departs from the first at poll %0d: edge %0d, cycle %0d, STATUS %04h, %0d words, sum %08h; first trial edge %0d, cycle %0d, STATUS %04h, %0d words, sum %08h",
                     trial, number, request_edge, cycle, value, stream.words, stream_sum, record_edge[number],
                     record_cycle[number], record_status[number], record_words[number], record_sum[number]));
    end
  endtask

  // One trial of the odd case. A stop time below 0 polls until the move is
  // seen and raises the stop soon after. Any other puts the clk_reg rising
  // edge that takes the stop request at stop_ps plus half a clk_reg period
  // after the trial's start.
  task automatic run_trial(longint stop_ps, output bit shifted);
    logic [15:0] value;
    logic [15:0] manual;
    int          polls = 0;
    int          stop_edge = -1;
    bit          tracking = 1'b0;
    bit          phase = 1'b0;
    int          offsets [4];
    int          old_offsets [3];
    int          new_offsets [3];
    int          highest = 0;
    bit          old_seen;
    bit          new_seen;
    int          held_cycle;
    string       kind;
    string       label;

    begin_trial();
    if (trial >= TRIAL_LIMIT) begin
      halt($sformatf("%0d trials, at most %0d expected", trial + 1, TRIAL_LIMIT));
    end
    if (stop_ps >= 0) begin
      stop_edge = int'(stop_ps / REG_PERIOD);
      stretch_edge = stop_edge;
      stretch_ps = stop_ps % REG_PERIOD;
      $display("trial %0d: stop at %0d ns, raised at clk_reg edge %0d with the low phase after it %0d ns longer",
               trial, stop_ps / 1_000, stop_edge, stretch_ps / 1_000);
    end else begin
      $display("trial %0d: polls up to the first move", trial);
    end

    wait (cycle >= STOP_START);
    read_pace();
    write_register(CONTROL, 16'h0003);

    // Poll STATUS now and then up to TRACK, then back to back
    waiting_for = "TRACK";
    cycle_limit = cycle + 6 * sweep_cycles + 40_000;
    forever begin
      if (stop_edge >= 0 && reg_edges + POLL_EDGES > stop_edge) begin
        break;
      end
      read_register(STATUS, value);
      record_poll(polls, value);
      polls++;
      state = int'(value[2:0]);
      if (value[12:0] != status[12:0]) begin
        $display("cycle %0d: %s, found %b, mask %b, symbol phase %b", cycle, state_name(state), value[7:4],
                 value[11:8], value[12]);
      end
      status = value;
      if (state == TRACK) begin
        if (!tracking) begin
          phase = value[12];
          waiting_for = "the move";
          cycle_limit = cycle + 2 * sweep_cycles + 4 * settle_cycles + 20_000;
        end
        tracking = 1'b1;
        track_edge = request_edge;
      end else if (tracking) begin
        break;
      end else if (state == IDLE || state == FADE || state == MOVE) begin
        halt($sformatf("state %s before TRACK", state_name(state)));
      end
      if (!tracking) begin
        while (reg_edges % SPARSE_EDGES != 0) begin
          @(negedge clk_reg);
        end
      end
    end

    // The first trial stops after the move and sets the bracket
    if (stop_ps < 0) begin
      if (state != MOVE && state != CLOSE) begin
        halt($sformatf("state %s after TRACK, MOVE or CLOSE expected", state_name(state)));
      end
      move_edge = request_edge;
      stop_edge = reg_edges + IDLE_EDGES;
      stop_ps = longint'(stop_edge) * REG_PERIOD;
      $display("cycle %0d: %s read at clk_reg edge %0d, TRACK at edge %0d; stop at %0d ns", cycle,
               state_name(state), move_edge, track_edge, stop_ps / 1_000);
    end
    check(status[7:4] == 4'b0111, $sformatf("trial %0d: found %b at the last poll, 0111 expected", trial,
                                           status[7:4]));

    // Raise the stop into an idle port
    if (reg_edges + IDLE_EDGES > stop_edge) begin
      halt($sformatf("trial %0d: the last poll ended at clk_reg edge %0d, within %0d edges of the stop at %0d",
                     trial, reg_edges, IDLE_EDGES, stop_edge));
    end
    while (reg_edges < stop_edge - 1) begin
      @(negedge clk_reg);
    end
    waiting_for = "the stop";
    cycle_limit = cycle + 2_000;
    write_register(CONTROL, 16'h0000);
    if (request_edge != stop_edge) begin
      halt($sformatf("trial %0d: stop raised at clk_reg edge %0d, %0d intended", trial, request_edge, stop_edge));
    end

    // Read what the stop left
    for (int k = 0; k < 4; k++) begin
      read_register(OFFSET + 8'(k), value);
      offsets[k] = int'(value);
    end
    read_register(MANUAL, manual);
    read_register(STATUS, value);
    check(value[2:0] == 3'(IDLE), $sformatf("trial %0d: state %s after the stop, IDLE expected", trial,
                                             state_name(int'(value[2:0]))));

    // Rebased offsets put the latest channel at 0, and the move raises the
    // earliest to RANGE - 1
    for (int k = 0; k < 3; k++) begin
      highest = delay[k] > highest ? delay[k] : highest;
    end
    old_seen = 1'b1;
    new_seen = 1'b1;
    for (int k = 0; k < 3; k++) begin
      old_offsets[k] = highest - delay[k];
      new_offsets[k] = old_offsets[k] + RANGE - 1 - highest;
      old_seen &= offsets[k] == old_offsets[k];
      new_seen &= offsets[k] == new_offsets[k];
    end
    if (!old_seen && !new_seen) begin
      halt($sformatf("trial %0d: OFFSET_0..2 %0d %0d %0d, neither the old %0d %0d %0d nor the shifted %0d %0d %0d",
                     trial, offsets[0], offsets[1], offsets[2], old_offsets[0], old_offsets[1], old_offsets[2],
                     new_offsets[0], new_offsets[1], new_offsets[2]));
    end
    shifted = new_seen;
    kind = shifted ? "shifted" : "old";
    $display("trial %0d: OFFSET_0..3 %0d %0d %0d %0d (%s), MANUAL %03h: symbol phase %b, loop enables %b, mask %b",
             trial, offsets[0], offsets[1], offsets[2], offsets[3], kind, manual[8:0], manual[8], manual[7:4],
             manual[3:0]);

    // Old offsets go with the phase that PHASE chose, shifted ones with the
    // toggled phase
    check(manual[8] == (shifted ? !phase : phase),
          $sformatf("trial %0d: %s offsets with symbol phase %b, %b expected (PHASE chose %b)", trial, kind,
                    manual[8], shifted ? !phase : phase, phase));

    // Run the channels from the registers and judge the symbols. The stop
    // also ends the move's write suppression, so the words just after it
    // repeat symbols of the delayed stream, which the tracker reports.
    last_percent = -1.0;
    if (shifted) begin
      write_register(MANUAL, {7'd0, manual[8], 8'h77});
      held_cycle = cycle;
      wait (cycle >= held_cycle + 64);
      label = $sformatf("stop_trial_%0d", trial);
      open_window(WINDOW_SYMBOLS);
      waiting_for = $sformatf("%0d words %s", WINDOW_SYMBOLS, label);
      cycle_limit = cycle + 2 * WINDOW_SYMBOLS + 4_000;
      wait (!window_open);
      judge_window(label, offsets[0], 1'b0);
    end

    $display("trial %0d: %0d cycles, %0d polls", trial, cycle, polls);
    total_cycles += cycle;
    trial_stop_ps.push_back(stop_ps);
    trial_shifted.push_back(shifted);
    trial_manual.push_back(manual);
    trial_percent.push_back(last_percent);
    trial_cycles.push_back(cycle);
  endtask

  task automatic run_stop();
    longint      step_ps;
    longint      after_ps;
    longint      lower_ps;
    longint      upper_ps;
    longint      old_ps;
    longint      new_ps;
    longint      middle_ps;
    int          old_trial;
    int          new_trial;
    int          after_trial;
    bit          shifted;
    logic [15:0] manual;
    string       kind;
    string       right;

    // Step in whole nanoseconds below one clk_core period, and the next
    // whole nanosecond at or above it. A whole nanosecond never falls on a
    // clk_core rising edge at 6.25 or 7.3 ns.
    step_ps = ((core_period + 999) / 1_000 - 1) * 1_000;
    after_ps = step_ps + 1_000;
    if (step_ps < 1_000 || step_ps >= core_period) begin
      halt($sformatf("no whole-nanosecond step below the clk_core period of %0d ps", core_period));
    end

    fork
      begin
        #(longint'(TRIAL_LIMIT) * (run_limit + 1_000) * core_period);
        fail("watchdog: the trials did not end");
      end
    join_none

    // Bracket from the first trial's polls. Each poll there is raised while
    // the port still lowers the acknowledge of the one before, which delays
    // it by one clk_reg cycle, so a poll raised at edge n stands for a stop
    // raised at edge n + 1 into an idle port. The last poll that reads TRACK
    // was performed before V0, and the first one after TRACK in V0 or later,
    // so a stop one period after that one is performed in V0 + 1 or later.
    // Both ends are run as trials before the bisection.
    run_trial(-1, shifted);
    check(shifted, "trial 0: the stop after the move leaves the shifted offsets");
    lower_ps = longint'(track_edge + 1) * REG_PERIOD;
    upper_ps = longint'(move_edge + 1) * REG_PERIOD + after_ps;
    $display("bracket: %0d to %0d ns, steps of %0d ns", lower_ps / 1_000, upper_ps / 1_000, step_ps / 1_000);

    run_trial(lower_ps, shifted);
    if (shifted) begin
      halt($sformatf("trial %0d: the bracket's lower end leaves the shifted offsets", trial));
    end
    $display("check passed: trial %0d: the bracket's lower end leaves the old offsets", trial);
    old_ps = lower_ps;
    old_trial = trial;
    run_trial(upper_ps, shifted);
    if (!shifted) begin
      halt($sformatf("trial %0d: the bracket's upper end leaves the old offsets", trial));
    end
    $display("check passed: trial %0d: the bracket's upper end leaves the shifted offsets", trial);
    new_ps = upper_ps;
    new_trial = trial;

    // Halve the bracket until its ends are less than one period apart
    while (new_ps - old_ps > step_ps) begin
      middle_ps = (old_ps + new_ps) / 2_000 * 1_000;
      run_trial(middle_ps, shifted);
      if (shifted) begin
        new_ps = middle_ps;
        new_trial = trial;
      end else begin
        old_ps = middle_ps;
        old_trial = trial;
      end
      $display("bracket: %0d to %0d ns", old_ps / 1_000, new_ps / 1_000);
    end
    $display("trial %0d stopped in V0 with the old offsets, trial %0d %0d ns later in V0 + 1 with the shifted ones",
             old_trial, new_trial, (new_ps - old_ps) / 1_000);

    // MOVE opens the loops in V0 and a stop keeps the loop enables that the
    // channels take next, so only a stop from V0 on reads them 0
    manual = trial_manual[old_trial];
    check(manual[7:4] == 4'b0000,
          $sformatf("trial %0d: loop enables %b after a stop in V0, 0000 expected", old_trial, manual[7:4]));

    // A stop in V0 + 2 or V0 + 3, unless a trial already stopped there
    after_trial = -1;
    for (int number = 0; number <= trial; number++) begin
      if (trial_stop_ps[number] == new_ps + after_ps) begin
        after_trial = number;
      end
    end
    if (after_trial < 0) begin
      run_trial(new_ps + after_ps, shifted);
      after_trial = trial;
    end
    check(trial_shifted[after_trial],
          $sformatf("trial %0d: a stop %0d ns after V0 + 1 leaves the shifted offsets", after_trial,
                    after_ps / 1_000));

    $display("trial  stop (ns)  offsets  MANUAL  right (%%)  cycles");
    for (int number = 0; number <= trial; number++) begin
      manual = trial_manual[number];
      kind = trial_shifted[number] ? "shifted" : "old    ";
      right = trial_percent[number] < 0.0 ? "-" : $sformatf("%0.3f", trial_percent[number]);
      $display("%5d  %9d  %s  %03h     %9s  %0d", number, trial_stop_ps[number] / 1_000, kind, manual[8:0], right,
               trial_cycles[number]);
    end
    $display("FIGURE stop_trials %0d", trial + 1);
    $display("FIGURE stop_v0_plus_1_ns %0d", new_ps / 1_000);
    $display("FIGURE right_after_stop_pct %0.3f", trial_percent[new_trial]);
    $display("FIGURE cycles %0d", total_cycles);
    if (failures != 0) begin
      fail($sformatf("%0d checks failed, first: %s", failures, first_failure));
    end
    finish_run(1'b0, "");
  endtask
