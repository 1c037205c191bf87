// Symbol phase testbench body

  localparam longint DEC_HALF = 5_000;
  localparam longint REG_HALF = 20_000;
  localparam longint RELEASE_PS = 250_000;
  localparam int     START_CYCLE = 100;
  localparam int     ACK_LIMIT = 100;
  localparam int     WORD_RUN = 32;
  localparam int     LIGHT_AFTER = 2_000;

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
  localparam logic [7:0] SETTLE = 8'h06;
  localparam logic [7:0] LAGS = 8'h0A;
  localparam logic [7:0] OFFSET = 8'h10;

  // Acquisition states
  localparam int IDLE = 0;
  localparam int TRACK = 5;
  localparam int FADE = 6;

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
  logic [31:0] noise_state [4] = '{32'h1B87_3593, 32'h7FEB_352D, 32'h68E3_1DA4, 32'h0B5C_F0A1};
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
  end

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
