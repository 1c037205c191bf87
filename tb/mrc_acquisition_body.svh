// Acquisition testbench body

  localparam longint DEC_HALF = 5_000;
  localparam longint REG_HALF = 20_000;
  localparam longint RELEASE_PS = 250_000;
  localparam int     START_CYCLE = 100;
  localparam int     ACK_LIMIT = 100;
  localparam int     WORD_RUN = 32;
  localparam int     AMPLITUDE = 72;
  localparam int     NOISE = 4;
  localparam int     ENGINE_PERIOD = 13_700;
  localparam int     ENGINE_FIRST = 12_290;
  localparam int     CONTROL_LATENCY = 20;
  localparam int     OFFSET_MAX = RANGE - 1;
  localparam int     UNITY_I [4] = '{1024, 1024, 1024, 1024};
  localparam int     UNITY_Q [4] = '{0, 0, 0, 0};
  localparam real    PI = 3.14159265358979323846;

  // Register addresses
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SETTLE = 8'h06;
  localparam logic [7:0] CORR_THRESHOLD = 8'h08;
  localparam logic [7:0] LAGS = 8'h0A;
  localparam logic [7:0] OFFSET = 8'h10;
  localparam logic [7:0] WEIGHT_I = 8'h14;
  localparam logic [7:0] WEIGHT_Q = 8'h18;

  // Acquisition states
  localparam int IDLE = 0;
  localparam int SEARCH = 1;
  localparam int REBASE = 2;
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
  bit          dark [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          biased = 1'b0;
  int          fade_from = -1;
  int          fade_to = -1;
  logic [31:0] symbol_seed = 32'h0000_0018;
  logic [31:0] noise_state [4] = '{32'h1B87_3593, 32'h7FEB_352D, 32'h68E3_1DA4, 32'h0B5C_F0A1};
  logic [1:0]  symbols [];
  int          index_of [longint];
  int          collisions = 0;

  // Acquisition figures read from the block
  int          lags = 0;
  int          sweep_cycles = 0;
  int          settle_cycles = 0;

  // Decoder stream
  tracker_t    stream;
  int          arm_at = -1;

  // Words in a window after a move, which must see the stream resume
  int          resume_from = -1;
  int          resume_to = -1;
  int          resume_words = 0;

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

  function automatic int signed_12(logic [15:0] value);
    return int'($signed(value[11:0]));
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
      if (!biased) begin
        symbols[index] = state[1:0];
      end else if (state % 75 < 33) begin
        symbols[index] = 2'b11;
      end else begin
        symbols[index] = 2'((state % 75 - 33) / 14);
      end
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

    // Set up the case
    case (test_name)
      "threshold": begin
        delay = THRESHOLD_DELAY;
        run_limit = 10 * RANGE * 20 + 20_000;
      end
      "first_weights": begin
        biased = 1'b1;
        run_limit = 4 * RANGE * 20 + 6 * ENGINE_PERIOD + 40_000;
      end
      "dark": begin
        delay = '{0, 100, 200, 0};
        dark[3] = 1'b1;
        run_limit = 10 * RANGE * 20 + 80_000;
      end
      "far": begin
        delay = FAR_DELAY;
        run_limit = 10 * RANGE * 20 + 80_000;
      end
      "fade": begin
        delay = '{0, 100, 200, 0};
        dark[3] = 1'b1;
        run_limit = 10 * RANGE * 20 + 12 * ENGINE_PERIOD + 40_000;
      end
      "spread": begin
        delay = SPREAD_DELAY;
        run_limit = 8 * RANGE * 20 + 40_000;
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    if (finished) begin
      $finish;
    end
    $display("case %s on %s: delays %0d %0d %0d %0d, dark %b%b%b%b, symbol seed %08h, clk_core %0d ps",
             test_name, PRODUCT, delay[0], delay[1], delay[2], delay[3], dark[3], dark[2], dark[1],
             dark[0], symbol_seed, core_period);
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

    wait (cycle >= START_CYCLE);
    case (test_name)
      "threshold":     run_threshold();
      "first_weights": run_first_weights();
      "fade":          run_fade();
      "spread":        run_spread();
      default:         run_missing();
    endcase
    $display("run end at cycle %0d: %0d decoder words", cycle, stream.words);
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
      if (arm_at >= 0 && cycle >= arm_at) begin
        stream.armed = 1'b1;
        arm_at = -1;
      end
      if (cycle > cycle_limit || cycle >= run_limit) begin
        fail($sformatf("watchdog: no %s by cycle %0d", waiting_for, cycle));
      end
      if (cycle > 0 && cycle % 20_000 == 0) begin
        $display("cycle %0d: %0d decoder words", cycle, stream.words);
      end
    end
  end

  task automatic drive_adc(int t);
    for (int k = 0; k < 4; k++) begin
      int m = t - delay[k];
      int sample_i = 0;
      int sample_q = 0;

      if (m >= 0) begin
        sample_i = symbols[m >>> 1][1] ? -AMPLITUDE : AMPLITUDE;
        sample_q = symbols[m >>> 1][0] ? -AMPLITUDE : AMPLITUDE;
      end
      noise_state[k] = xorshift(noise_state[k]);
      sample_i = clamp_8(sample_i + noise_of(noise_state[k]));
      noise_state[k] = xorshift(noise_state[k]);
      sample_q = clamp_8(sample_q + noise_of(noise_state[k]));

      // Channels 0 to 2 lose their light between fade_from and fade_to
      if (dark[k] || (k < 3 && t >= fade_from && t < fade_to)) begin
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
        track(stream, {dec_data[31], dec_data[15]}, $sformatf("cycle %0d", cycle));
        if (cycle >= resume_from && cycle < resume_to) begin
          resume_words++;
        end
      end
    end
  end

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

  task automatic read_weights(output int weight_i [4], output int weight_q [4]);
    logic [15:0] value;
    for (int k = 0; k < 4; k++) begin
      read_register(WEIGHT_I + 8'(k), value);
      weight_i[k] = signed_12(value);
      read_register(WEIGHT_Q + 8'(k), value);
      weight_q[k] = signed_12(value);
    end
  endtask

  // Poll STATUS and report each change of state or found set
  task automatic read_status(inout logic [15:0] last, output int state);
    logic [15:0] value;
    read_register(STATUS, value);
    state = int'(value[2:0]);
    if (value[7:0] != last[7:0]) begin
      $display("cycle %0d: %s, found %b, mask %b", cycle, state_name(state), value[7:4], value[11:8]);
    end
    if (state == IDLE) begin
      fail("the acquisition stopped");
    end
    last = value;
  endtask

  // Threshold: every channel found at its true delay in pass 1
  task automatic run_threshold();
    logic [15:0] value;
    logic [15:0] status = 16'h0000;
    int state = IDLE;
    int latest = 0;
    int want;
    int offset [4];

    read_register(CORR_THRESHOLD, value);
    $display("cycle %0d: CORR_THRESHOLD reads %0d (0x%04h) at reset", cycle, value, value);
    read_pace();
    write_register(CONTROL, 16'h0003);

    waiting_for = "end of REBASE";
    cycle_limit = cycle + 9 * sweep_cycles + 10_000;
    while (state == IDLE || state == SEARCH || state == REBASE) begin
      read_status(status, state);
    end

    for (int k = 0; k < 4; k++) begin
      read_register(OFFSET + 8'(k), value);
      offset[k] = int'(value);
      if (delay[k] > latest) begin
        latest = delay[k];
      end
    end
    // Compare exactly. At 30 dB no noise sample flips a sign, so the aligned
    // lag scores 256 and a lag one sample off about half of that, and the
    // strict maximum that the correlator keeps is the true delay.
    check(status[7:4] == 4'b1111, $sformatf("found channels %b, all four expected", status[7:4]));
    $display("relative offsets against channel 0: %0d %0d %0d, true %0d %0d %0d", offset[1] - offset[0],
             offset[2] - offset[0], offset[3] - offset[0], -delay[1], -delay[2], -delay[3]);
    for (int k = 0; k < 4; k++) begin
      want = latest - delay[k];
      check(offset[k] == want, $sformatf("OFFSET_%0d is %0d, %0d expected (delay %0d)", k, offset[k],
                                         want, delay[k]));
    end
  endtask

  // Judge a weight set: four channels of similar size and one phase, with
  // a positive real part
  task automatic judge_weights(string name, int weight_i [4], int weight_q [4]);
    real size [4];
    real angle [4];
    real smallest = 1.0e9;
    real largest = 0.0;
    real lowest = 180.0;
    real highest = -180.0;
    bit positive = 1'b1;

    for (int k = 0; k < 4; k++) begin
      size[k] = $sqrt(real'(weight_i[k] * weight_i[k] + weight_q[k] * weight_q[k]));
      angle[k] = $atan2(real'(weight_q[k]), real'(weight_i[k])) * 180.0 / PI;
      $display("%s: channel %0d weight %0d %0d, size %0.0f, angle %0.1f degrees", name, k,
               weight_i[k], weight_q[k], size[k], angle[k]);
      smallest = size[k] < smallest ? size[k] : smallest;
      largest = size[k] > largest ? size[k] : largest;
      lowest = angle[k] < lowest ? angle[k] : lowest;
      highest = angle[k] > highest ? angle[k] : highest;
      positive &= weight_i[k] > 0;
    end
    check(positive, $sformatf("%s: every real part positive", name));
    check(smallest > 0.0 && largest <= 1.5 * smallest,
          $sformatf("%s: sizes %0.0f to %0.0f, within a factor of 1.5", name, smallest, largest));
    check(highest - lowest <= 20.0,
          $sformatf("%s: angles %0.1f to %0.1f degrees, within 20 degrees", name, lowest, highest));
  endtask

  // First weights: the first engine load in TRACK combines the channels
  task automatic run_first_weights();
    logic [15:0] status = 16'h0000;
    int state = IDLE;
    int weight_i [4];
    int weight_q [4];
    int last_i [4];
    int last_q [4];
    int loaded_at;
    int end_at;
    int loads = 0;
    int words_from;
    int checked;
    int close_after;
    int update;
    int start_at;
    int errors;

    write_register(SETTLE, 16'h0028);
    read_pace();

    // Start the acquisition so that CLOSE begins 1,720 cycles before an
    // engine update. The update's capture then meets a mask of channels 0
    // and 1, and its load falls in TRACK, as the first load after a search
    // in pass 0 may.
    close_after = 3 * (sweep_cycles + 1) + 4 + 2_113;
    update = 0;
    while (ENGINE_FIRST + ENGINE_PERIOD * update - 1_720 - close_after < cycle - release_cycle + 200) begin
      update++;
    end
    start_at = release_cycle + ENGINE_FIRST + ENGINE_PERIOD * update - 1_720 - close_after - CONTROL_LATENCY;
    void'($value$plusargs("start_at=%d", start_at));
    $display("cycle %0d: acquisition to start at cycle %0d, aiming CLOSE at engine update %0d", cycle,
             start_at, update);
    wait (cycle >= start_at);
    write_register(CONTROL, 16'h0003);

    waiting_for = "TRACK";
    cycle_limit = cycle + 4 * sweep_cycles + 20_000;
    while (state != TRACK) begin
      read_status(status, state);
    end
    // Watch the weights, unity since the search, until the engine's first
    // load, then read them again in case the load fell inside the poll
    waiting_for = "engine load in TRACK";
    cycle_limit = cycle + 4 * ENGINE_PERIOD;
    do begin
      read_weights(weight_i, weight_q);
      read_status(status, state);
    end while (weight_i == UNITY_I && weight_q == UNITY_Q);
    loaded_at = cycle;
    $display("cycle %0d: first engine weights seen, state %s", cycle, state_name(state));
    read_weights(weight_i, weight_q);
    check(state == TRACK, $sformatf("state %s at the first load, TRACK expected", state_name(state)));
    judge_weights("first load", weight_i, weight_q);

    // Symbols after the load, through the next engine update
    arm_at = loaded_at + 64;
    end_at = loaded_at + ENGINE_PERIOD + 2_048;
    waiting_for = "end of the next engine update";
    cycle_limit = end_at + 20_000;
    last_i = weight_i;
    last_q = weight_q;
    while (cycle < end_at) begin
      read_weights(weight_i, weight_q);
      if (weight_i != last_i || weight_q != last_q) begin
        loads++;
        $display("cycle %0d: engine weights changed again", cycle);
        read_weights(weight_i, weight_q);
        last_i = weight_i;
        last_q = weight_q;
      end
    end
    judge_weights("next load", weight_i, weight_q);
    read_status(status, state);
    check(state == TRACK, $sformatf("state %s at the end, TRACK expected", state_name(state)));

    checked = stream.armed_words;
    errors = stream.errors + stream.pending;
    words_from = (end_at - loaded_at - 64) / 2;
    $display("%0d symbols after the load from cycle %0d to %0d, %0d wrong, %0d weight changes after the first",
             checked, loaded_at + 64, end_at, errors, loads);
    check(checked >= words_from - 64, $sformatf("%0d symbols after the load, at least %0d expected", checked,
                                               words_from - 64));
    check(errors * 1000 <= checked, $sformatf("%0d of %0d symbols after the load wrong, at most 1 in 1,000",
                                             errors, checked));
  endtask

  // Fade: with channel 3 dark, channels 0 to 2 fade in tracking for three
  // engine periods and come back. The block must pass through FADE, close
  // again and then stay in TRACK with the fade flag clear over the next two
  // engine updates, streaming symbols.
  task automatic run_fade();
    logic [15:0] status = 16'h0000;
    int state = IDLE;
    int back_at;
    int words_at;
    int words;

    read_pace();
    write_register(CONTROL, 16'h0003);

    waiting_for = "TRACK";
    cycle_limit = cycle + 6 * sweep_cycles + 40_000;
    while (state != TRACK) begin
      read_status(status, state);
    end
    fade_from = cycle + 2_000;
    fade_to = fade_from + 3 * ENGINE_PERIOD;
    $display("cycle %0d: TRACK; channels 0 to 2 dark from cycle %0d to %0d", cycle, fade_from, fade_to);

    waiting_for = "FADE";
    cycle_limit = fade_to;
    while (state != FADE) begin
      read_status(status, state);
    end
    check(status[13], "the fade flag is set in FADE");

    waiting_for = "TRACK after the fade";
    cycle_limit = fade_to + 3 * ENGINE_PERIOD + 4 * settle_cycles + 4_000;
    while (cycle < fade_to || state != TRACK) begin
      read_status(status, state);
    end
    back_at = cycle;
    words_at = stream.words;
    $display("cycle %0d: TRACK again, %0d cycles after the light came back", cycle, cycle - fade_to);

    // Two engine updates in TRACK, with the mask of channels 0 to 2 and
    // channel 3 outside it
    waiting_for = "two engine updates in TRACK";
    cycle_limit = back_at + 2 * ENGINE_PERIOD + 4_000;
    while (cycle < back_at + 2 * ENGINE_PERIOD + 2_000) begin
      read_status(status, state);
      if (state != TRACK) begin
        check(1'b0, $sformatf("state %s at cycle %0d, TRACK expected after the fade", state_name(state), cycle));
        break;
      end
    end
    words = stream.words - words_at;
    $display("cycle %0d: %0d decoder words since TRACK came back", cycle, words);
    check(state == TRACK, "state TRACK two engine updates after the fade");
    check(!status[13], "the fade flag is clear two engine updates after the fade");
    check(words >= (cycle - back_at) / 2 - 64, $sformatf("%0d words over %0d cycles, one per symbol expected",
                                                       words, cycle - back_at));
  endtask

  // The symbols of a move resume by V0 + 1,024 at the latest, and the move
  // is seen within one polling round (under 300 cycles) after V0. The
  // window from 1,100 to 1,900 cycles after it is seen must hold symbols,
  // which it would not if the leading channel stayed out of the mask until
  // the next channel joins one settle time later.
  task automatic open_resume();
    resume_words = 0;
    resume_from = cycle + 1_100;
    resume_to = cycle + 1_900;
  endtask

  task automatic check_resume();
    if (resume_to < 0) begin
      return;
    end
    check(resume_words >= 100, $sformatf("%0d words from cycle %0d to %0d after a move, at least 100 expected",
                                         resume_words, resume_from, resume_to));
    resume_from = -1;
    resume_to = -1;
  endtask

  // Dark and far: channel 3 stays missing while TRACK sweeps it, and the
  // running channels' stream must not repeat, nor, while it is dark, skip
  task automatic run_missing();
    logic [15:0] value;
    logic [15:0] status = 16'h0000;
    int state = IDLE;
    int sweep_offset = -1;
    int first_offset = -1;
    bit sweeping = 1'b0;
    int sweeps = 0;
    int moves = 0;
    int opened;
    int last_event;
    int margin;
    tracker_t start;
    int words;
    int repeats;
    int repeated;
    int gaps;
    int lost;
    int errors;

    read_pace();
    write_register(CONTROL, 16'h0003);

    waiting_for = "TRACK";
    cycle_limit = cycle + 6 * sweep_cycles + 40_000;
    while (state != TRACK && !status[7]) begin
      read_status(status, state);
    end
    opened = cycle;
    last_event = cycle;
    start = stream;
    stream.armed = 1'b1;
    margin = 3 * settle_cycles + 1_024;
    $display("cycle %0d: window opens in TRACK", cycle);

    // Count channel 3's sweeps and the moves of channel 0
    waiting_for = "two rounds of sweeps of channel 3";
    cycle_limit = cycle + 3 * (sweep_cycles + 3 * settle_cycles + 2_048) + 20_000;
    while (sweeps < 2 || (test_name == "far" && moves < 2) || cycle < last_event + margin) begin
      read_status(status, state);
      if (status[7]) begin
        break;
      end
      read_register(OFFSET + 8'd3, value);
      if (int'(value) < OFFSET_MAX && (int'(value) < sweep_offset || (!sweeping && sweep_offset < 0))) begin
        sweeping = 1'b1;
        $display("cycle %0d: sweep of channel 3 under way at offset %0d", cycle, value);
      end
      if (sweeping && int'(value) == OFFSET_MAX) begin
        sweeping = 1'b0;
        sweeps++;
        last_event = cycle;
        $display("cycle %0d: sweep %0d of channel 3 done, found %b", cycle, sweeps, status[7:4]);
      end
      sweep_offset = int'(value);
      read_register(OFFSET, value);
      if (first_offset >= 0 && int'(value) != first_offset) begin
        moves++;
        last_event = cycle;
        $display("cycle %0d: running channels moved, OFFSET_0 %0d to %0d", cycle, first_offset, value);
        check_resume();
        open_resume();
      end
      if (resume_to >= 0 && cycle >= resume_to) begin
        check_resume();
      end
      first_offset = int'(value);
    end

    while (resume_to >= 0 && cycle < resume_to) begin
      read_status(status, state);
    end
    check_resume();
    words = stream.armed_words;
    repeats = stream.repeats - start.repeats;
    repeated = stream.repeated_words - start.repeated_words;
    gaps = stream.gaps - start.gaps;
    lost = stream.lost_symbols - start.lost_symbols;
    errors = stream.errors + stream.pending;
    $display("window cycles %0d to %0d: %0d sweeps, %0d moves, %0d words, %0d repeats (%0d words), %0d gaps (%0d symbols), %0d wrong",
             opened, cycle, sweeps, moves, words, repeats, repeated, gaps, lost, errors);
    $display("FIGURE window_cycles %0d", cycle - opened);
    check(repeats == 0, $sformatf("%0d repeats in the window", repeats));
    check(!status[7], "channel 3 not found, since no arrangement of the offsets aligns it");
    if (test_name == "dark") begin
      check(gaps == 0, $sformatf("%0d gaps in the window", gaps));
      check(words >= (cycle - opened) / 2 - 64, $sformatf("%0d words over %0d cycles, one per symbol expected",
                                                         words, cycle - opened));
    end else begin
      check(moves >= 2, $sformatf("%0d moves in the window, at least 2 expected", moves));
    end
    check(errors * 1000 <= words, $sformatf("%0d of %0d symbols wrong, at most 1 in 1,000", errors, words));
  endtask

  // Spread: every channel is found in SEARCH, but the found relative offsets
  // spread over more than the range, so REBASE must drop one found channel.
  // That channel stays lit, so TRACK sweeps it in vain and then moves towards
  // raised, and the kept channels' stream must run on across the move.
  task automatic run_spread();
    logic [15:0] value;
    logic [15:0] status = 16'h0000;
    int          state = IDLE;
    int          relative [4];
    int          pass_of [4];
    int          want [4];
    int          moved [4];
    int          offset [4];
    logic [3:0]  first_pass = 4'b0001;
    logic [3:0]  kept = 4'b0001;
    logic [3:0]  pass_one_found = 4'b0000;
    int          lowest = 0;
    int          highest = 0;
    int          low;
    int          high;
    int          last_pass = 0;
    int          dropped = -1;
    int          drops = 0;
    int          pass = 0;
    int          largest = 0;
    int          shift;
    int          allowed;
    int          opened;
    int          last_track;
    bit          sweeping = 1'b0;
    tracker_t    start;
    tracker_t    prior;
    int          words;
    int          unmapped;
    int          gaps;
    int          repeats;
    int          lost;
    int          errors;

    // Derive the pass that finds each channel
    for (int k = 0; k < 4; k++) begin
      relative[k] = delay[0] - delay[k];
      if (relative[k] >= -(RANGE / 2) && relative[k] < RANGE / 2) begin
        pass_of[k] = 0;
      end else if (relative[k] < 0 && relative[k] >= -OFFSET_MAX) begin
        pass_of[k] = 1;
      end else if (relative[k] > 0 && relative[k] <= OFFSET_MAX) begin
        pass_of[k] = 2;
      end else begin
        pass_of[k] = -1;
      end
    end

    // Keep channels in order while the spread stays within the range
    for (int k = 1; k < 4; k++) begin
      low = relative[k] < lowest ? relative[k] : lowest;
      high = relative[k] > highest ? relative[k] : highest;
      first_pass[k] = pass_of[k] == 0;
      last_pass = pass_of[k] > last_pass ? pass_of[k] : last_pass;
      if (pass_of[k] >= 0 && high - low <= OFFSET_MAX) begin
        kept[k] = 1'b1;
        lowest = low;
        highest = high;
      end else if (pass_of[k] >= 0) begin
        dropped = k;
        drops++;
      end
    end
    if (pass_of[1] < 0 || pass_of[2] < 0 || pass_of[3] < 0 || drops != 1) begin
      fail($sformatf("delays %0d %0d %0d %0d drop %0d found channels, one expected with every channel found",
                     delay[0], delay[1], delay[2], delay[3], drops));
    end

    // Derive the offsets after REBASE and after the first move
    for (int k = 0; k < 4; k++) begin
      want[k] = kept[k] ? relative[k] - lowest : 0;
      largest = kept[k] && want[k] > largest ? want[k] : largest;
    end
    shift = OFFSET_MAX - largest;
    for (int k = 0; k < 4; k++) begin
      moved[k] = kept[k] ? want[k] + shift : OFFSET_MAX;
    end
    $display("relative offsets %0d %0d %0d, found in passes %0d %0d %0d; REBASE keeps %b with offsets %0d %0d %0d %0d",
             relative[1], relative[2], relative[3], pass_of[1], pass_of[2], pass_of[3], kept, want[0], want[1],
             want[2], want[3]);

    read_pace();
    write_register(CONTROL, 16'h0003);

    // Read channel 0's offset ahead of STATUS, so that a value taken with
    // the state in SEARCH is a pass offset and never REBASE's load
    waiting_for = "end of REBASE";
    cycle_limit = cycle + 9 * sweep_cycles + 10_000;
    while (state == IDLE || state == SEARCH || state == REBASE) begin
      read_register(OFFSET, value);
      read_status(status, state);
      if (state == SEARCH && pass == 0 && int'(value) == OFFSET_MAX) begin
        pass = 1;
        pass_one_found = status[7:4];
        $display("cycle %0d: pass 1 under way, channel 0 at offset %0d, found %b", cycle, value, status[7:4]);
      end else if (state == SEARCH && pass == 1 && value == 16'h0000) begin
        pass = 2;
        $display("cycle %0d: pass 2 under way, channel 0 at offset 0, found %b", cycle, status[7:4]);
      end
    end

    // Found reads 1111 only within the four cycles of REBASE, shorter than a
    // poll. SEARCH ends before pass 2 only with every channel found, so the
    // pass that it ended in stands for that.
    check(pass == last_pass, $sformatf("SEARCH ended in pass %0d, pass %0d expected with every channel found",
                                       pass, last_pass));
    if (last_pass > 0) begin
      check(pass_one_found == first_pass, $sformatf("found %b as pass 1 began, %b expected from pass 0",
                                                    pass_one_found, first_pass));
    end

    // Check the kept set and the offsets that REBASE loaded
    for (int k = 0; k < 4; k++) begin
      read_register(OFFSET + 8'(k), value);
      offset[k] = int'(value);
    end
    $display("cycle %0d: %s, found %b, offsets %0d %0d %0d %0d", cycle, state_name(state), status[7:4],
             offset[0], offset[1], offset[2], offset[3]);
    check(status[7:4] == kept, $sformatf("found %b after REBASE, %b expected with channel %0d dropped",
                                         status[7:4], kept, dropped));
    for (int k = 0; k < 4; k++) begin
      check(offset[k] == want[k], $sformatf("OFFSET_%0d is %0d after REBASE, %0d expected (%s)", k, offset[k],
                                            want[k], kept[k] ? $sformatf("r %0d", relative[k]) : "dropped"));
    end

    // Stop when REBASE went wrong, since the rest follows from its kept set
    if (failures != 0) begin
      return;
    end

    // Wait for the kept channels to close
    waiting_for = "TRACK";
    cycle_limit = cycle + 2_113 + 4 * settle_cycles + 4_000;
    while (state != TRACK) begin
      read_status(status, state);
    end
    opened = cycle;
    start = stream;
    prior = stream;
    stream.armed = 1'b1;
    $display("cycle %0d: TRACK, stream judged from here", cycle);
    check(status[11:8] == kept, $sformatf("mask %b in TRACK, %b expected", status[11:8], kept));

    // Follow the dropped channel's sweep until the controller moves
    waiting_for = $sformatf("a move after the sweep of channel %0d", dropped);
    cycle_limit = cycle + sweep_cycles + 4_000;
    while (state == TRACK) begin
      last_track = cycle;
      prior = stream;
      read_register(OFFSET + 8'(dropped), value);
      if (!sweeping && int'(value) != want[dropped]) begin
        sweeping = 1'b1;
        $display("cycle %0d: sweep of channel %0d under way at offset %0d", cycle, dropped, value);
      end
      read_status(status, state);
    end
    open_resume();
    $display("cycle %0d: %s after the sweep of channel %0d", cycle, state_name(state), dropped);
    check(state == MOVE || state == CLOSE, $sformatf("state %s after TRACK, MOVE or CLOSE expected",
                                                     state_name(state)));
    while (state == MOVE) begin
      read_status(status, state);
    end

    // Check the first move, which goes towards raised
    for (int k = 0; k < 4; k++) begin
      read_register(OFFSET + 8'(k), value);
      offset[k] = int'(value);
      check(offset[k] == moved[k], $sformatf("OFFSET_%0d is %0d after the move, %0d expected (%s)", k,
                                             offset[k], moved[k],
                                             kept[k] ? $sformatf("raised by %0d", shift) : "left by its sweep"));
    end

    // Count the words after the move
    waiting_for = "end of the window after the move";
    cycle_limit = resume_to + 2_000;
    while (cycle < resume_to) begin
      read_status(status, state);
    end
    check_resume();

    // Judge the stream before the move, then across it
    words = prior.armed_words;
    unmapped = prior.unmapped - start.unmapped;
    gaps = prior.gaps - start.gaps;
    repeats = stream.repeats - start.repeats;
    lost = stream.lost_symbols - start.lost_symbols;
    errors = stream.errors + stream.pending;
    allowed = shift >= 31 ? 1 : (32 - shift) / 2 + 1;
    $display("TRACK cycles %0d to %0d before the move: %0d words, %0d unmapped, %0d gaps", opened, last_track,
             words, unmapped, gaps);
    $display("window cycles %0d to %0d: %0d words, %0d repeats, %0d symbols lost, %0d wrong", opened, cycle,
             stream.armed_words, repeats, lost, errors);
    check(words >= (last_track - opened) / 2 - 64, $sformatf("%0d words before the move, at least %0d expected",
                                                           words, (last_track - opened) / 2 - 64));
    check(unmapped == 0, $sformatf("%0d words before the move not in the sent stream, none expected", unmapped));
    check(gaps == 0, $sformatf("%0d gaps before the move, none expected", gaps));
    check(repeats == 0, $sformatf("%0d repeats in the window, none expected", repeats));
    check(lost <= allowed, $sformatf("%0d symbols lost across a raise by %0d, at most %0d expected", lost, shift,
                                     allowed));
    check(errors * 1000 <= stream.armed_words, $sformatf("%0d of %0d symbols wrong, at most 1 in 1,000", errors,
                                                        stream.armed_words));
    check(status[7:4] == kept, $sformatf("found %b at the end, %b expected, since no offset in range aligns channel %0d",
                                         status[7:4], kept, dropped));
  endtask
