// Delay-alignment buffer against release 1.3's, cycle by cycle

`timescale 1ps/1ps

module mrc_align_tb;

  localparam int PERIOD = 6250;
  localparam int HALF = PERIOD / 2;
  localparam int MARGIN = 200;
  localparam int PROGRESS = 50000;
  localparam int MAX_MISMATCHES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] sample = 16'h8000;
  logic [9:0]  delay_offset = '0;

  logic [7:0]  old_i;
  logic [7:0]  old_q;
  logic        old_valid;
  logic [7:0]  new_i;
  logic [7:0]  new_q;
  logic        new_valid;

  int unsigned cycles = 400000;
  longint unsigned seed = 64'h2545F4914F6CDD1D;
  longint unsigned state;
  int unsigned cycle = 0;
  int unsigned resets = 0;
  int unsigned short_resets = 0;
  int unsigned moves = 0;
  int unsigned moves_low = 0;
  int unsigned moves_high = 0;
  int unsigned checks = 0;
  int unsigned mismatches = 0;
  int unsigned writes = 0;
  int unsigned reads0 = 0;
  int unsigned reads1 = 0;
  int unsigned valid_outputs = 0;
  int unsigned fills = 0;
  bit          done = 1'b0;

  mrc_align_buffer_13 u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample        (sample),
    .delay_offset  (delay_offset),
    .aligned_i     (old_i),
    .aligned_q     (old_q),
    .aligned_valid (old_valid)
  );

  mrc_align_buffer u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample        (sample),
    .delay_offset  (delay_offset),
    .aligned_i     (new_i),
    .aligned_q     (new_q),
    .aligned_valid (new_valid)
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

  // Draw a new offset, most of them at the edges of the ranges
  function automatic logic [9:0] offset_draw();
    int unsigned kind;
    kind = below(100);
    if (kind < 25) begin
      moves_low++;
      return 10'(below(6));
    end else if (kind < 50) begin
      moves_high++;
      return 10'(1023 - below(6));
    end else if (kind < 60) begin
      return 10'(508 + below(9));
    end else begin
      return 10'(below(1024));
    end
  endfunction

  // Compare one signal pair, four-state
  task automatic compare(string name, logic [31:0] old_value, logic [31:0] new_value, string where);
    if (old_value !== new_value) begin
      mismatches++;
      if (mismatches <= MAX_MISMATCHES) begin
        $display("align-equivalence: mismatch at cycle %0d (%s, %0t ps): %s is %h in release 1.3 and %h here",
                 cycle, where, $time, name, old_value, new_value);
      end
    end
  endtask

  // Compare every SRAM input of both banks, their read data and the outputs
  task automatic compare_all(string where);
    checks++;
    compare("u_bank0.write_enable", 32'(u_old.u_bank0.write_enable), 32'(u_new.u_bank0.write_enable), where);
    compare("u_bank0.write_address", 32'(u_old.u_bank0.write_address), 32'(u_new.u_bank0.write_address), where);
    compare("u_bank0.write_data", u_old.u_bank0.write_data, u_new.u_bank0.write_data, where);
    compare("u_bank0.read_enable", 32'(u_old.u_bank0.read_enable), 32'(u_new.u_bank0.read_enable), where);
    compare("u_bank0.read_address", 32'(u_old.u_bank0.read_address), 32'(u_new.u_bank0.read_address), where);
    compare("u_bank0.read_data", u_old.u_bank0.read_data, u_new.u_bank0.read_data, where);
    compare("u_bank1.write_enable", 32'(u_old.u_bank1.write_enable), 32'(u_new.u_bank1.write_enable), where);
    compare("u_bank1.write_address", 32'(u_old.u_bank1.write_address), 32'(u_new.u_bank1.write_address), where);
    compare("u_bank1.write_data", u_old.u_bank1.write_data, u_new.u_bank1.write_data, where);
    compare("u_bank1.read_enable", 32'(u_old.u_bank1.read_enable), 32'(u_new.u_bank1.read_enable), where);
    compare("u_bank1.read_address", 32'(u_old.u_bank1.read_address), 32'(u_new.u_bank1.read_address), where);
    compare("u_bank1.read_data", u_old.u_bank1.read_data, u_new.u_bank1.read_data, where);
    compare("aligned_i", 32'(old_i), 32'(new_i), where);
    compare("aligned_q", 32'(old_q), 32'(new_q), where);
    compare("aligned_valid", 32'(old_valid), 32'(new_valid), where);
    if (mismatches >= MAX_MISMATCHES) begin
      finish_run();
    end
  endtask

  // Print the counts and the verdict
  task automatic finish_run();
    if (done) begin
      return;
    end
    done = 1'b1;
    $display("align-equivalence: %0d cycles, %0d resets (%0d shorter than a cycle), %0d offset moves (%0d to 0..5, %0d to 1018..1023), %0d buffers filled",
             cycle, resets, short_resets, moves, moves_low, moves_high, fills);
    $display("align-equivalence: %0d writes, %0d reads of bank 0 and %0d of bank 1, %0d valid outputs, %0d checks, %0d mismatches",
             writes, reads0, reads1, valid_outputs, checks, mismatches);
    if (mismatches == 0 && cycle >= cycles) begin
      $display("ALIGN PASS");
      $finish;
    end else begin
      $display("ALIGN FAIL");
      $fatal(1, "align-equivalence: the units differ");
    end
  endtask

  // Compare at each falling edge and just before each rising edge
  initial begin
    forever begin
      @(posedge clk);
      #(HALF);
      compare_all("falling edge");
      #(HALF - 50);
      compare_all("before the rising edge");
    end
  end

  // Count the SRAM accesses, the valid outputs and the buffers filled, to
  // show what the stimulus reaches
  always @(posedge clk) begin
    if (u_old.u_bank0.write_enable === 1'b1 || u_old.u_bank1.write_enable === 1'b1) begin
      writes++;
    end
    if (u_old.u_bank0.read_enable === 1'b1) begin
      reads0++;
    end
    if (u_old.u_bank1.read_enable === 1'b1) begin
      reads1++;
    end
    if (old_valid === 1'b1) begin
      valid_outputs++;
    end
    if (u_old.write_index === 10'd1023 && u_old.filled === 1'b0 && rst_n === 1'b1) begin
      fills++;
    end
  end

  // Drive samples, offsets and scan_en a random time after each rising edge
  initial begin
    int unsigned calm;
    int unsigned scan_left;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = (seed == 0) ? 64'h2545F4914F6CDD1D : seed;
    $display("align-equivalence: %0d cycles of %0d ps, seed %0d", cycles, PERIOD, seed);
    calm = 1;
    scan_left = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle % PROGRESS == 0) begin
        $display("align-equivalence: cycle %0d, %0d resets, %0d offset moves, %0d mismatches",
                 cycle, resets, moves, mismatches);
      end
      if (cycle >= cycles) begin
        finish_run();
      end
      #(MARGIN + below(PERIOD - 3 * MARGIN));

      // Sample: mostly random, a tenth invalid
      sample = (below(10) == 0) ? 16'h8000 : 16'(draw());

      // Offset: long calm stretches and bursts of moves
      if (below(5000) == 0) begin
        calm = !calm;
      end
      if (below(calm ? 3000 : 3) == 0) begin
        delay_offset = offset_draw();
        moves++;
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
        1:       gap = 1000 + below(2000);
        default: gap = 1 + below(6000);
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
