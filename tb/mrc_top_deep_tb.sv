// Deep-alignment derivative top-level testbench

`timescale 1ps/1ps

module mrc_top_deep_tb;

  localparam int MAX_EVENTS = 2048;
  localparam int PAR_WORDS = 72 + 4 * MAX_EVENTS;
  localparam int EXP_WORDS = 16384;
  localparam int WINDOW_CYCLES = 16384;
  localparam int ACK_TIMEOUT = 100;
  localparam longint CHECK_FROM = 100_000;
  localparam longint DEC_HALF = 5_000;
  localparam longint REG_HALF = 20_000;
  localparam real    PI = 3.14159265358979323846;
  localparam int     MANUAL = 8'h03;

  // Loop response bounds of the steps run
  localparam real PHASE_OVERSHOOT_PCT = 32.0;
  localparam real PHASE_SETTLING_SYMBOLS = 260.0;
  localparam real FREQUENCY_PEAK_RATIO = 30.0;
  localparam real FREQUENCY_SETTLING_SYMBOLS = 360.0;
  localparam int  RESPONSE_AVERAGE = 32;
  localparam real RESPONSE_BAND = 0.05;
  localparam int  PLATEAU_CYCLES = 512;

  // Event kinds
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int CORE_ASSERT = 3;
  localparam int CORE_RELEASE = 4;
  localparam int DEC_ASSERT = 5;
  localparam int DEC_RELEASE = 6;
  localparam int REG_ASSERT = 7;
  localparam int REG_RELEASE = 8;

  typedef enum int {HOST_IDLE, HOST_ACK, HOST_RESET, HOST_LOW} host_state_t;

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
  logic        dec_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  mrc_top_deep dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_dec_n  (rst_dec_n),
    .rst_reg_n  (rst_reg_n),
    .adc0_i     (adc_i[0]),
    .adc0_q     (adc_q[0]),
    .adc0_valid (adc_valid[0]),
    .adc1_i     (adc_i[1]),
    .adc1_q     (adc_q[1]),
    .adc1_valid (adc_valid[1]),
    .adc2_i     (adc_i[2]),
    .adc2_q     (adc_q[2]),
    .adc2_valid (adc_valid[2]),
    .adc3_i     (adc_i[3]),
    .adc3_q     (adc_q[3]),
    .adc3_valid (adc_valid[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Run settings and files
  string       test_name = "";
  string       case_dir = "tests/cases_deep";
  real         period_ns = 6.25;
  longint      core_period = 6_250;
  longint      end_time = 0;
  longint      window_from = 0;
  int          run_cycles = 0;
  int          window_cycles = 0;
  bit          running = 1'b0;
  bit          finished = 1'b0;
  logic [31:0] par [PAR_WORDS];
  logic [31:0] expected [EXP_WORDS];

  // Event lists
  int          reg_count = 0;
  int          reg_cycle [MAX_EVENTS];
  int          reg_kind [MAX_EVENTS];
  logic [7:0]  reg_address [MAX_EVENTS];
  logic [15:0] reg_data [MAX_EVENTS];
  int          reset_count = 0;
  int          reset_cycle [MAX_EVENTS];
  int          reset_kind [MAX_EVENTS];
  int          closing_cycle [$];
  logic [15:0] closing_data [$];

  // Generator state
  int          sine_table [256];
  logic [1:0]  symbols [];
  logic [31:0] noise_state [4];
  logic [31:0] ready_state = '0;
  int          cycle = -1;
  int          reset_next = 0;

  // Host state
  host_state_t host_state = HOST_IDLE;
  int          reg_next = 0;
  int          host_wait = 0;
  int          reads_done = 0;
  int          reads_expected = 0;

  // Decoder monitor state
  int          words = 0;
  int          window_words = 0;
  real         window_at;
  real         window_sum_index = 0.0;
  real         window_sum_at = 0.0;
  real         window_sum_square = 0.0;
  real         window_sum_product = 0.0;
  logic [31:0] crc = 32'hFFFF_FFFF;
  int          checks_expected = 0;
  int          check_next = 0;
  int          checks_done = 0;
  bit          stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  int          dec_reset_edges = 0;
  int          core_reset_edges = 0;

  // Loop response state
  real         residuals [$];
  int          residual_cycles [$];

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] value, logic [31:0] word);
    value = value ^ word;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return value;
  endfunction

  function automatic int sine(logic [9:0] q);
    int s = int'(q[7:0]);
    case (q[9:8])
      2'd0:    return sine_table[s];
      2'd1:    return sine_table[255 - s];
      2'd2:    return -sine_table[s];
      default: return -sine_table[255 - s];
    endcase
  endfunction

  // Angle of a soft symbol from the nearest QPSK point, in rad
  function automatic real residual(logic [31:0] word);
    real angle = $atan2(real'($signed(word[15:0])), real'($signed(word[31:16]))) - PI / 4.0;
    return angle - PI / 2.0 * $floor(angle / (PI / 2.0) + 0.5);
  endfunction

  function automatic int round_10(int x);
    return (x + 512) >>> 10;
  endfunction

  function automatic int clamp_8(int x);
    return x > 127 ? 127 : (x < -128 ? -128 : x);
  endfunction

  function automatic int noise_of(logic [31:0] state, logic [31:0] scale);
    longint u = longint'($signed(state[31:24]));
    return int'((u * longint'(scale)) >>> 7);
  endfunction

  // Twice the waveform of symbol stream sample m, one part of it
  function automatic int waveform_2(longint m, bit quadrature);
    longint index;
    int now;
    int next;
    if (m < 0) begin
      return 0;
    end
    index = m >>> 1;
    now = symbols[index][quadrature ? 0 : 1] ? -1 : 1;
    next = symbols[index + 1][quadrature ? 0 : 1] ? -1 : 1;
    if (m[0] && par[2] == 32'd1) begin
      return now + next;
    end
    return 2 * now;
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

  // Load the case
  task automatic load_case();
    string path;
    int file;
    int events;
    int read_count = 0;

    path = {case_dir, "/", test_name, ".par"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(file);
    for (int index = 0; index < PAR_WORDS; index++) begin
      par[index] = '0;
    end
    $readmemh(path, par);

    path = {case_dir, "/", test_name, ".exp"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(file);
    for (int index = 0; index < EXP_WORDS; index++) begin
      expected[index] = '0;
    end
    $readmemh(path, expected);

    run_cycles = int'(par[0]);
    events = int'(par[5]);
    if ($isunknown(par[0]) || run_cycles <= 0 || run_cycles > 10_000_000) begin
      fail($sformatf("bad run length %0d in %s.par", run_cycles, test_name));
      return;
    end
    if ($isunknown(par[5]) || events > MAX_EVENTS) begin
      fail($sformatf("bad event count %0d in %s.par", events, test_name));
      return;
    end

    // Split the events between the host and the reset driver
    for (int event_index = 0; event_index < events; event_index++) begin
      int at = int'(par[72 + 4 * event_index]);
      int kind = int'(par[73 + 4 * event_index]);
      if (kind == WRITE || kind == READ) begin
        reg_cycle[reg_count] = at;
        reg_kind[reg_count] = kind;
        reg_address[reg_count] = par[74 + 4 * event_index][7:0];
        reg_data[reg_count] = par[75 + 4 * event_index][15:0];
        reg_count++;
        if (kind == READ) begin
          read_count++;
        end
        if (kind == WRITE && reg_address[reg_count - 1] == MANUAL
            && reg_data[reg_count - 1][7:4] != 4'h0) begin
          closing_cycle.push_back(at);
          closing_data.push_back(reg_data[reg_count - 1]);
        end
      end else if (kind >= CORE_ASSERT && kind <= REG_RELEASE) begin
        reset_cycle[reset_count] = at;
        reset_kind[reset_count] = kind;
        reset_count++;
      end else begin
        fail($sformatf("unknown event kind %0d", kind));
      end
    end

    reads_expected = int'(expected[2]);
    if ($isunknown(expected[2]) || reads_expected != read_count) begin
      fail($sformatf("%s.exp holds %0d reads, %s.par %0d", test_name,
                     reads_expected, test_name, read_count));
      return;
    end
    checks_expected = int'(expected[3 + reads_expected]);
    if ($isunknown(expected[3 + reads_expected])
        || 4 + reads_expected + 2 * checks_expected > EXP_WORDS) begin
      fail($sformatf("bad checked word count in %s.exp", test_name));
      return;
    end
    $display("case %s: %0d cycles, %0d register transfers, %0d reset events",
             test_name, run_cycles, reg_count, reset_count);
    $display("expect %0d words, crc %08h, %0d reads, %0d checked words",
             expected[0], expected[1], reads_expected, checks_expected);
  endtask

  // Fill the tables
  task automatic prepare();
    logic [31:0] state;
    for (int index = 0; index < 256; index++) begin
      sine_table[index] = $rtoi(1023.0 * $sin(2.0 * PI * (index + 0.5) / 1024.0) + 0.5);
    end
    symbols = new[run_cycles / 2 + 2];
    state = par[1];
    for (int index = 0; index < run_cycles / 2 + 2; index++) begin
      state = xorshift(state);
      symbols[index] = state[1:0];
    end
    for (int k = 0; k < 4; k++) begin
      noise_state[k] = par[13 + 16 * k];
      adc_i[k] = '0;
      adc_q[k] = '0;
      adc_valid[k] = 1'b0;
    end
    ready_state = par[4];
    dec_ready = par[3] == 32'd0;
  endtask

  // Start the run
  initial begin
    // Assert the resets here and not in their declarations, so that the
    // four-state simulator sees a falling edge at time 0.
    rst_core_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_reg_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (core_period < 2 || core_period % 2 != 0) begin
      fail($sformatf("clk_core period %0d ps is not an even number of ps", core_period));
    end
    load_case();
    if (finished) begin
      $finish;
    end
    prepare();
    end_time = longint'(run_cycles) * core_period + core_period / 2;
    window_cycles = run_cycles < WINDOW_CYCLES ? run_cycles : WINDOW_CYCLES;
    window_from = end_time - longint'(window_cycles) * core_period;
    running = 1'b1;

    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      forever #(DEC_HALF) clk_dec = ~clk_dec;
      forever #(REG_HALF) clk_reg = ~clk_reg;
      begin
        #(end_time + 1_000_000);
        fail("watchdog: the run did not end");
      end
    join_none

    #(end_time);
    end_checks();
  end

  // Count core cycles
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Drive resets and ADC samples
  always @(negedge clk_core) begin
    if (running && cycle >= 0) begin
      apply_resets(cycle);
      drive_adc(cycle);
      if (run_cycles >= 8 && cycle % (run_cycles / 8) == 0 && cycle > 0) begin
        $display("cycle %0d of %0d: %0d words, %0d reads", cycle, run_cycles,
                 words, reads_done);
      end
    end
  end

  task automatic apply_resets(int t);
    while (reset_next < reset_count && reset_cycle[reset_next] <= t) begin
      case (reset_kind[reset_next])
        CORE_ASSERT:  rst_core_n = 1'b0;
        CORE_RELEASE: rst_core_n = 1'b1;
        DEC_ASSERT:   rst_dec_n = 1'b0;
        DEC_RELEASE:  rst_dec_n = 1'b1;
        REG_ASSERT:   rst_reg_n = 1'b0;
        default:      rst_reg_n = 1'b1;
      endcase
      $display("cycle %0d: rst_core_n %b rst_dec_n %b rst_reg_n %b", t,
               rst_core_n, rst_dec_n, rst_reg_n);
      reset_next++;
    end
  endtask

  task automatic drive_adc(int t);
    for (int k = 0; k < 4; k++) begin
      int base = 8 + 16 * k;
      longint m = longint'(t) - longint'(par[base]);
      int half = int'(par[base + 1] >> 1);
      int s_i = half * waveform_2(m, 1'b0);
      int s_q = half * waveform_2(m, 1'b1);
      logic [31:0] phase;
      int c;
      int s;
      int sample_i;
      int sample_q;

      // Fade, then turn by the channel's carrier phase
      if (t >= longint'(par[base + 9]) && t < longint'(par[base + 10])) begin
        s_i = 0;
        s_q = 0;
      end
      phase = par[base + 2] + 32'(longint'(t) * longint'(par[base + 3]));
      c = sine(phase[31:22] + 10'd256);
      s = sine(phase[31:22]);
      sample_i = round_10(s_i * c - s_q * s);
      sample_q = round_10(s_i * s + s_q * c);

      // Add noise and clamp
      noise_state[k] = xorshift(noise_state[k]);
      sample_i = clamp_8(sample_i + noise_of(noise_state[k], par[base + 4]));
      noise_state[k] = xorshift(noise_state[k]);
      sample_q = clamp_8(sample_q + noise_of(noise_state[k], par[base + 4]));

      adc_i[k] = sample_i[7:0];
      adc_q[k] = sample_q[7:0];
      adc_valid[k] = !(par[base + 8] != 0 && t >= longint'(par[base + 6])
                       && (longint'(t) - longint'(par[base + 6])) % longint'(par[base + 8])
                          < longint'(par[base + 7]));
    end
  endtask

  // Step dec_ready
  always @(negedge clk_dec) begin
    if (running && par[3] == 32'd1) begin
      ready_state = xorshift(ready_state);
      dec_ready = ready_state[0] | ready_state[1];
    end else if (running && par[3] == 32'd2) begin
      ready_state = xorshift(ready_state);
      dec_ready = ready_state[0] & ready_state[1];
    end
  end

  // Register host, from the time the resets have acted on
  always @(negedge clk_reg) begin
    if (running && $time >= CHECK_FROM) begin
      host_step();
    end
  end

  task automatic host_step();
    if ($isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end

    case (host_state)
      HOST_ACK: begin
        if (!rst_core_n || !rst_reg_n) begin
          reg_req = 1'b0;
          host_state = HOST_RESET;
          $display("cycle %0d: transfer to %02h interrupted by reset", cycle,
                   reg_address[reg_next]);
        end else if (reg_ack) begin
          if (reg_kind[reg_next] == READ) begin
            check_read();
          end
          reg_req = 1'b0;
          host_state = HOST_LOW;
          host_wait = 0;
        end else if (++host_wait > ACK_TIMEOUT) begin
          fail($sformatf("watchdog: no reg_ack for the transfer to %02h",
                         reg_address[reg_next]));
        end
      end
      HOST_RESET: begin
        if (rst_core_n && rst_reg_n) begin
          if (reg_ack) begin
            fail("reg_ack still high after a reset");
          end
          reg_req = 1'b1;
          host_state = HOST_ACK;
          host_wait = 0;
        end
      end
      HOST_LOW: begin
        if (!reg_ack) begin
          reg_next++;
          host_state = HOST_IDLE;
        end else if (++host_wait > ACK_TIMEOUT) begin
          fail("watchdog: reg_ack does not fall");
        end
      end
      default: begin
        if (reg_ack === 1'b1) begin
          fail("reg_ack high outside a transfer");
        end
      end
    endcase

    // Start the next transfer once its time has come
    if (host_state == HOST_IDLE && reg_next < reg_count
        && longint'(reg_cycle[reg_next] + 1) * core_period <= $time) begin
      reg_write = reg_kind[reg_next] == WRITE;
      reg_addr = reg_address[reg_next];
      reg_wdata = reg_kind[reg_next] == WRITE ? reg_data[reg_next] : 16'h0000;
      reg_req = 1'b1;
      host_state = HOST_ACK;
      host_wait = 0;
    end
  endtask

  task automatic check_read();
    logic [31:0] want = expected[3 + reads_done];
    if ($isunknown(reg_rdata)) begin
      fail($sformatf("read %0d of %02h returned unknown bits %h", reads_done,
                     reg_addr, reg_rdata));
    end
    $display("cycle %0d: read %02h = %04h, expected %04h", cycle, reg_addr,
             reg_rdata, want[15:0]);
    if (reads_done >= reads_expected || {16'h0000, reg_rdata} != want) begin
      fail($sformatf("read %0d of %02h returned %04h, expected %04h",
                     reads_done, reg_addr, reg_rdata, want[15:0]));
    end
    reads_done++;
  endtask

  // Decoder monitor, from the time the resets have acted on
  always @(posedge clk_dec) begin
    if (running && $time >= CHECK_FROM) begin
      dec_step();
    end
  end

  task automatic dec_step();
    bit in_reset = !rst_dec_n || !rst_core_n;

    // Check unknowns and the reset rule
    if ($isunknown(dec_valid)) begin
      fail("dec_valid is unknown");
    end
    if (dec_valid && $isunknown(dec_data)) begin
      fail($sformatf("dec_data %h has unknown bits", dec_data));
    end
    dec_reset_edges = rst_dec_n ? 0 : dec_reset_edges + 1;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (dec_valid && (dec_reset_edges >= 2 || core_reset_edges >= 5)) begin
      fail("dec_valid high during a reset");
    end

    // Hold the word while stalled
    if (stalled && !in_reset) begin
      if (!dec_valid) begin
        fail("dec_valid fell while dec_ready was low");
      end else if (dec_data != stalled_data) begin
        fail($sformatf("dec_data changed from %08h to %08h while dec_ready was low",
                       stalled_data, dec_data));
      end
    end

    if (dec_valid && dec_ready) begin
      take_word(dec_data);
    end
    stalled = dec_valid && !dec_ready;
    stalled_data = dec_data;
  endtask

  task automatic take_word(logic [31:0] word);
    int base = 4 + reads_expected;
    if (check_next < checks_expected && expected[base + 2 * check_next] == words) begin
      if (word != expected[base + 2 * check_next + 1]) begin
        fail($sformatf("word %0d is %08h, expected %08h", words, word,
                       expected[base + 2 * check_next + 1]));
      end
      check_next++;
      checks_done++;
    end
    crc = crc_word(crc, word);
    words++;
    if (test_name == "steps") begin
      residuals.push_back(residual(word));
      residual_cycles.push_back(cycle);
    end
    if (longint'($time) >= window_from) begin
      window_at = real'(longint'($time) - window_from) / real'(core_period);
      window_sum_index += real'(window_words);
      window_sum_at += window_at;
      window_sum_square += real'(window_words) * real'(window_words);
      window_sum_product += real'(window_words) * window_at;
      window_words++;
    end
  endtask

  // Compare the totals
  task automatic end_checks();
    logic [31:0] final_crc = ~crc;
    real cycles_per_symbol;
    $display("run end at cycle %0d: %0d words, crc %08h, %0d reads, %0d checked words",
             run_cycles, words, final_crc, reads_done, checks_done);
    $display("FIGURE cycles %0d", run_cycles);
    if (test_name == "workload") begin
      if (window_words < 2) begin
        fail($sformatf("fewer than two decoder words in the last %0d cycles", window_cycles));
        return;
      end
      // Fit a line through the arrival cycles of the window's words: its
      // slope is the sustained rate, free of the one-word jitter that the
      // decoder clock puts on a plain count.
      cycles_per_symbol = (real'(window_words) * window_sum_product - window_sum_index * window_sum_at)
                        / (real'(window_words) * window_sum_square - window_sum_index * window_sum_index);
      $display("FIGURE cycles_per_symbol %0.4f", cycles_per_symbol);
      $display("FIGURE window_from_ns %0d", window_from / 1000);
      $display("FIGURE window_to_ns %0d", end_time / 1000);
      if (cycles_per_symbol > 2.001) begin
        fail($sformatf("%0.4f core cycles per decoder word, at most 2.001 allowed",
                       cycles_per_symbol));
      end
    end
    if (reg_next < reg_count || host_state != HOST_IDLE) begin
      fail($sformatf("%0d of %0d register transfers did not complete",
                     reg_count - reg_next, reg_count));
    end
    if (reads_done != reads_expected) begin
      fail($sformatf("%0d reads done, %0d expected", reads_done, reads_expected));
    end
    if (words != int'(expected[0])) begin
      fail($sformatf("%0d decoder words, expected %0d", words, expected[0]));
    end
    if (final_crc != expected[1]) begin
      fail($sformatf("decoder crc %08h, expected %08h", final_crc, expected[1]));
    end
    if (checks_done != checks_expected) begin
      fail($sformatf("%0d of %0d checked words seen", checks_done, checks_expected));
    end
    if (test_name == "steps") begin
      measure_steps();
    end
    finish_run(1'b0, "");
  endtask

  // Measure the loop's phase and frequency step responses
  task automatic measure_steps();
    int count = residuals.size();
    int half = RESPONSE_AVERAGE / 2;
    int phase_at;
    int frequency_at;
    int channel;
    int plateau_words = 0;
    int last_out = -1;
    real smoothed [];
    real step = 0.0;
    real overshoot = 0.0;
    real phase_settling;
    real rate;
    real direction;
    real peak = 0.0;
    real frequency_settling;

    if (closing_cycle.size() != 2) begin
      fail($sformatf("%0d writes close a loop, the steps run needs two", closing_cycle.size()));
      return;
    end
    phase_at = closing_cycle[0];
    frequency_at = closing_cycle[1];

    // Average the residual over the symbols around each word
    smoothed = new[count];
    for (int index = 0; index < count; index++) begin
      int first = index < half ? 0 : index - half;
      int last = index + half > count ? count : index + half;
      real sum = 0.0;
      for (int k = first; k < last; k++) begin
        sum += residuals[k];
      end
      smoothed[index] = sum / real'(last - first);
    end

    // Phase step: the offset before the loop closes, then the response
    for (int index = 0; index < count; index++) begin
      if (residual_cycles[index] >= phase_at - PLATEAU_CYCLES && residual_cycles[index] < phase_at) begin
        step += residuals[index];
        plateau_words++;
      end
    end
    if (plateau_words < PLATEAU_CYCLES / 4) begin
      fail($sformatf("%0d words before the phase step", plateau_words));
      return;
    end
    step /= real'(plateau_words);
    $display("phase step of %0.2f degrees, closed by the write at cycle %0d", step * 180.0 / PI,
             phase_at);
    if (step * 180.0 / PI < 10.0 && step * 180.0 / PI > -10.0) begin
      fail("no phase offset before the loop closes");
      return;
    end
    for (int index = 0; index < count; index++) begin
      if (residual_cycles[index] >= phase_at && residual_cycles[index] < frequency_at) begin
        real error = smoothed[index] / step;
        if (-error * 100.0 > overshoot) begin
          overshoot = -error * 100.0;
        end
        if (error > RESPONSE_BAND || error < -RESPONSE_BAND) begin
          last_out = residual_cycles[index];
        end
      end
    end
    phase_settling = last_out < 0 ? 0.0 : real'(last_out + 2 - phase_at) / 2.0;

    // Frequency step: the carrier offset of the channel that the mask moves to
    channel = 0;
    while (channel < 3 && !closing_data[1][channel]) begin
      channel++;
    end
    rate = real'($signed(par[11 + 16 * channel])) / 4294967296.0 * 4.0 * PI;
    direction = rate < 0.0 ? -1.0 : 1.0;
    $display("frequency step of %0.2f mrad per symbol on channel %0d, closed by the write at cycle %0d",
             rate * 1000.0, channel, frequency_at);
    if (rate == 0.0) begin
      fail("no carrier offset on the channel of the frequency step");
      return;
    end
    for (int index = 0; index < count; index++) begin
      if (residual_cycles[index] >= frequency_at && smoothed[index] * direction > peak) begin
        peak = smoothed[index] * direction;
      end
    end
    last_out = -1;
    for (int index = 0; index < count; index++) begin
      if (residual_cycles[index] >= frequency_at
          && (smoothed[index] > RESPONSE_BAND * peak || smoothed[index] < -RESPONSE_BAND * peak)) begin
        last_out = residual_cycles[index];
      end
    end
    frequency_settling = last_out < 0 ? 0.0 : real'(last_out + 2 - frequency_at) / 2.0;

    $display("FIGURE steps_phase_step_deg %0.2f", step * 180.0 / PI);
    $display("FIGURE steps_phase_overshoot_pct %0.1f", overshoot);
    $display("FIGURE steps_phase_settling_symbols %0.1f", phase_settling);
    $display("FIGURE steps_frequency_step_mrad %0.2f", rate * 1000.0);
    $display("FIGURE steps_frequency_peak_mrad %0.1f", peak * 1000.0);
    $display("FIGURE steps_frequency_peak_ratio %0.2f", peak / (rate * direction));
    $display("FIGURE steps_frequency_settling_symbols %0.1f", frequency_settling);

    // Judge against the bounds
    if (overshoot > PHASE_OVERSHOOT_PCT) begin
      fail($sformatf("phase step overshoot %0.1f%%, at most %0.1f%% allowed", overshoot,
                     PHASE_OVERSHOOT_PCT));
    end else if (phase_settling > PHASE_SETTLING_SYMBOLS) begin
      fail($sformatf("phase step settles in %0.1f symbols, at most %0.1f allowed", phase_settling,
                     PHASE_SETTLING_SYMBOLS));
    end else if (peak / (rate * direction) > FREQUENCY_PEAK_RATIO) begin
      fail($sformatf("frequency step peak %0.2f times the step per symbol, at most %0.2f allowed",
                     peak / (rate * direction), FREQUENCY_PEAK_RATIO));
    end else if (frequency_settling > FREQUENCY_SETTLING_SYMBOLS) begin
      fail($sformatf("frequency step settles in %0.1f symbols, at most %0.1f allowed",
                     frequency_settling, FREQUENCY_SETTLING_SYMBOLS));
    end
  endtask

endmodule
