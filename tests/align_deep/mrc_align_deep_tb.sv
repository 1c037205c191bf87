// Deep alignment buffer against its read rule

`timescale 1ps/1ps

module mrc_align_deep_tb;

  localparam int PERIOD = 6250;
  localparam int HALF = PERIOD / 2;
  localparam int MARGIN = 200;
  localparam int PROGRESS = 100000;
  localparam int MAX_MISMATCHES = 8;
  localparam int HISTORY = 4096;

  typedef enum int {
    STAGING,
    EARLY,
    READ,
    REUSE,
    BLOCKED,
    MISSED
  } source_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] sample = 16'h8000;
  logic [10:0] delay_offset = '0;
  logic [7:0]  aligned_i;
  logic [7:0]  aligned_q;
  logic        aligned_valid;

  int unsigned cycles = 400000;
  longint unsigned seed = 64'h2545F4914F6CDD1D;
  longint unsigned state;
  int unsigned cycle = 0;
  int unsigned since_reset = 0;
  bit          reset_seen = 1'b0;
  bit          done = 1'b0;

  // Reference state: samples, offset port values and each slot's source
  logic [15:0] history_sample [HISTORY];
  logic [10:0] history_port [HISTORY];
  source_t     history_source [HISTORY];
  int          history_index [HISTORY];

  int unsigned resets = 0;
  int unsigned short_resets = 0;
  int unsigned resets_in_read = 0;
  int unsigned moves = 0;
  int unsigned moves_odd = 0;
  int unsigned moves_even = 0;
  int unsigned fills = 0;
  int unsigned checks = 0;
  int unsigned mismatches = 0;
  int unsigned claim_failures = 0;
  int unsigned claims_checked = 0;
  int unsigned claims_costly [3];
  int unsigned valid_outputs = 0;
  int unsigned reads0 = 0;
  int unsigned reads1 = 0;
  int unsigned counts [6];
  int unsigned special_hits [10];
  int          special [10] = '{0, 1, 2, 3, 4, 1023, 1024, 1025, 2046, 2047};

  mrc_align_buffer_deep u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample        (sample),
    .delay_offset  (delay_offset),
    .aligned_i     (aligned_i),
    .aligned_q     (aligned_q),
    .aligned_valid (aligned_valid)
  );

  always #(HALF) clk = ~clk;

  // Step a xorshift64 generator of the run's own
  function automatic longint unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Draw from 0 .. range - 1
  function automatic int unsigned below(int unsigned range);
    return int'(draw() % longint'(range));
  endfunction

  // Draw a new offset: the edges of the ranges, steps of either parity
  // from the present one, and anything
  function automatic logic [10:0] offset_draw(logic [10:0] present);
    int unsigned kind;
    int          step;
    kind = below(100);
    if (kind < 40) begin
      return 11'(special[below(10)]);
    end else if (kind < 75) begin
      step = 1 + below(6);
      return (below(2) == 0) ? present + 11'(step) : present - 11'(step);
    end else begin
      return 11'(below(2048));
    end
  endfunction

  // Offset register at slot n: the port of the cycle before, 0 from reset
  function automatic int offset_at(int n);
    if (n < 1) begin
      return 0;
    end
    return int'(history_port[(n - 1) % HISTORY]);
  endfunction

  // Whether the offset port held one value from cycle first to cycle last
  function automatic bit held(int first, int last);
    for (int m = first + 1; m <= last; m++) begin
      if (history_port[m % HISTORY] != history_port[first % HISTORY]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Apply the read rule to slot n, whose sample is due at the output in n + 3
  function automatic source_t classify(int n, output int index);
    int      offset;
    source_t previous;
    int      previous_index;
    offset = offset_at(n - 1);
    index = n - offset;
    if (n > 0) begin
      previous = history_source[(n - 1) % HISTORY];
      previous_index = history_index[(n - 1) % HISTORY];
    end else begin
      previous = STAGING;
      previous_index = 0;
    end
    if (offset <= 3) begin
      return STAGING;
    end
    if (index < 0) begin
      return EARLY;
    end
    if (index % 2 == 0) begin
      if (previous == READ && ((previous_index >> 10) % 2) == ((index >> 10) % 2)) begin
        return BLOCKED;
      end
      return READ;
    end
    if ((previous == READ || previous == REUSE) && (previous_index >> 1) == (index >> 1)) begin
      return REUSE;
    end
    return MISSED;
  endfunction

  // Compare one output with the rule's value
  task automatic compare(int n_out, logic [7:0] expected_i, logic [7:0] expected_q, logic expected_valid, string why);
    checks++;
    if (aligned_i !== expected_i || aligned_q !== expected_q || aligned_valid !== expected_valid) begin
      mismatches++;
      if (mismatches <= MAX_MISMATCHES) begin
        $display("align-deep: mismatch at cycle %0d (%0d after reset, %s): output %h %h %b, expected %h %h %b",
                 cycle, n_out, why, aligned_i, aligned_q, aligned_valid, expected_i, expected_q, expected_valid);
      end
      if (mismatches >= MAX_MISMATCHES) begin
        finish_run();
      end
    end
  endtask

  // Print the counts and the verdict; a class of slot that never occurred
  // fails the run, since the rule for it was then not checked
  task automatic finish_run();
    bit unreached;
    if (done) begin
      return;
    end
    done = 1'b1;
    unreached = 1'b0;
    $display("align-deep: %0d cycles, %0d resets (%0d shorter than a cycle, %0d with a read in flight), %0d rings filled",
             cycle, resets, short_resets, resets_in_read, fills);
    $display("align-deep: %0d offset moves (%0d by an odd amount, %0d by an even one)", moves, moves_odd, moves_even);
    $display("align-deep: slots from staging %0d, before the first sample %0d, read %0d, reused %0d, blocked %0d, missed %0d",
             counts[STAGING], counts[EARLY], counts[READ], counts[REUSE], counts[BLOCKED], counts[MISSED]);
    $display("align-deep: %0d lone offset changes checked, %0d cost no output, %0d one, %0d two or more",
             claims_checked, claims_costly[0], claims_costly[1], claims_costly[2]);
    $display("align-deep: %0d reads of bank 0 and %0d of bank 1, %0d valid outputs, %0d checks, %0d mismatches, %0d changes over two invalid outputs",
             reads0, reads1, valid_outputs, checks, mismatches, claim_failures);
    for (int k = 0; k < 6; k++) begin
      if (counts[k] == 0) begin
        $display("align-deep: no slot of class %s", source_t'(k));
        unreached = 1'b1;
      end
    end
    for (int k = 0; k < 10; k++) begin
      if (special_hits[k] == 0) begin
        $display("align-deep: offset %0d was never held", special[k]);
        unreached = 1'b1;
      end
    end
    if (fills == 0 || resets_in_read == 0 || moves_odd == 0 || moves_even == 0 || claims_checked == 0) begin
      $display("align-deep: the stimulus missed a full ring, a reset in a read, a move of either parity or a lone change");
      unreached = 1'b1;
    end
    if (mismatches == 0 && claim_failures == 0 && !unreached && cycle >= cycles) begin
      $display("ALIGN DEEP PASS");
      $finish;
    end else begin
      $display("ALIGN DEEP FAIL");
      $fatal(1, "align-deep: failed");
    end
  endtask

  // Mark a reset that starts between two edges
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    if (u_dut.read_made0 === 1'b1 || u_dut.read_made1 === 1'b1 || u_dut.read_pending0 === 1'b1
        || u_dut.read_pending1 === 1'b1 || u_dut.load_word0 === 1'b1 || u_dut.load_word1 === 1'b1) begin
      resets_in_read++;
    end
  end

  // At each rising edge: check the output of the ending cycle against the
  // rule, then record the cycle's sample and offset port
  always @(posedge clk) begin
    int      n;
    int      index;
    int      first_bad;
    int      last_bad;
    int      bad;
    source_t source;
    logic [15:0] value;
    bit      value_valid;

    if (!done) begin
      if (rst_n !== 1'b1) begin
        since_reset = 0;
        reset_seen = 1'b0;
        compare(-1, 8'd0, 8'd0, 1'b0, "in reset");
      end else begin
        if (reset_seen) begin
          since_reset = 0;
          reset_seen = 1'b0;
        end
        n = int'(since_reset);

        // Output of cycle n comes from slot n - 3
        if (n < 3) begin
          compare(n, 8'd0, 8'd0, 1'b0, "pipeline after reset");
        end else begin
          source = history_source[(n - 3) % HISTORY];
          index = history_index[(n - 3) % HISTORY];
          value_valid = 1'b0;
          value = 16'h8000;
          if (source == STAGING || source == READ || source == REUSE) begin
            if (index >= 0) begin
              value = history_sample[index % HISTORY];
            end
            value_valid = (value[15:8] != 8'h80);
          end
          compare(n, value_valid ? value[15:8] : 8'd0, value_valid ? value[7:0] : 8'd0, value_valid, source.name());
          if (aligned_valid === 1'b1) begin
            valid_outputs++;
          end
        end

        // Record the cycle and classify its slot
        history_sample[n % HISTORY] = sample;
        history_port[n % HISTORY] = delay_offset;
        source = classify(n, index);
        history_source[n % HISTORY] = source;
        history_index[n % HISTORY] = index;
        counts[source]++;
        for (int k = 0; k < 10; k++) begin
          if (offset_at(n - 1) == special[k]) begin
            special_hits[k]++;
          end
        end

        // A change of the port in cycle m = n - 6, held before and after,
        // may cost slots m + 2 and m + 3 (outputs m + 5 and m + 6) only
        if (n >= 12 && history_port[(n - 6) % HISTORY] != history_port[(n - 7) % HISTORY]
            && held(n - 6, n - 2) && held(n - 12, n - 7)) begin
          claims_checked++;
          bad = 0;
          first_bad = 0;
          last_bad = 0;
          for (int slot = n - 4; slot <= n; slot++) begin
            if (history_source[slot % HISTORY] == BLOCKED || history_source[slot % HISTORY] == MISSED) begin
              bad++;
              if (bad == 1) begin
                first_bad = slot;
              end
              last_bad = slot;
            end
          end
          claims_costly[(bad > 2) ? 2 : bad]++;
          if (bad > 2 || (bad > 0 && last_bad > n - 3)) begin
            claim_failures++;
            if (claim_failures <= MAX_MISMATCHES) begin
              $display("align-deep: the change in cycle %0d (after reset) costs %0d slots, %0d to %0d",
                       n - 6, bad, first_bad, last_bad);
            end
          end
        end

        if (n == 2048 + 3) begin
          fills++;
        end
        since_reset++;
      end
      if (u_dut.read_enable0 === 1'b1) begin
        reads0++;
      end
      if (u_dut.read_enable1 === 1'b1) begin
        reads1++;
      end
    end
  end

  // Drive samples, offsets and scan_en a random time after each rising edge
  initial begin
    int unsigned calm;
    int unsigned scan_left;
    int unsigned burst;
    logic [10:0] previous;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = (seed == 0) ? 64'h2545F4914F6CDD1D : seed;
    $display("align-deep: %0d cycles of %0d ps, seed %0d", cycles, PERIOD, seed);
    calm = 1;
    scan_left = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle % PROGRESS == 0) begin
        $display("align-deep: cycle %0d, %0d resets, %0d offset moves, %0d mismatches", cycle, resets, moves, mismatches);
      end
      if (cycle >= cycles) begin
        finish_run();
      end
      #(MARGIN + below(PERIOD - 3 * MARGIN));

      // Sample: mostly random, a tenth invalid
      sample = (below(10) == 0) ? 16'h8000 : 16'(draw());

      // Offset: calm stretches, single moves and bursts of moves in
      // consecutive cycles
      if (below(4000) == 0) begin
        calm = !calm;
      end
      if (below(calm ? 1500 : 4) == 0) begin
        previous = delay_offset;
        burst = (below(8) == 0) ? 2 + below(4) : 1;
        repeat (burst) begin
          delay_offset = offset_draw(delay_offset);
          if (burst > 1) begin
            @(posedge clk);
            cycle++;
            #(MARGIN + below(PERIOD - 3 * MARGIN));
            sample = (below(10) == 0) ? 16'h8000 : 16'(draw());
          end
        end
        if (delay_offset != previous) begin
          moves++;
          if (delay_offset[0] != previous[0]) begin
            moves_odd++;
          end else begin
            moves_even++;
          end
        end
      end

      // Scan enable: rare pulses of a few cycles
      if (scan_left > 0) begin
        scan_left--;
      end else if (below(20000) == 0) begin
        scan_left = 1 + below(8);
      end
      scan_en = (scan_left > 0);
    end
  end

  // Assert and release the reset at random times away from the rising edges
  initial begin
    int unsigned gap;
    int unsigned start;
    #1 rst_n = 1'b0;
    #(MARGIN + 1000);
    @(posedge clk);
    #(MARGIN + 1000);
    rst_n = 1'b1;
    forever begin
      case (below(4))
        0:       gap = 1 + below(40);
        1:       gap = 2500 + below(4000);
        default: gap = 1 + below(8000);
      endcase
      repeat (gap) @(posedge clk);
      start = MARGIN + below(PERIOD - 4 * MARGIN);
      #(start);
      rst_n = 1'b0;
      resets++;
      if (below(3) == 0) begin
        short_resets++;
        #(1 + below(PERIOD - 2 * MARGIN - start));
      end else begin
        repeat (1 + below(4)) @(posedge clk);
        #(MARGIN + below(PERIOD - 2 * MARGIN));
      end
      rst_n = 1'b1;
    end
  end

endmodule
