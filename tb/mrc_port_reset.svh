// Register port reset testbench body

  localparam real REG_PERIOD = 40.0;
  localparam real DEC_PERIOD = 10.0;
  localparam real QUARTER = REG_PERIOD / 4.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real WATCHDOG = 2_000_000.0;

  // Place every reset edge 1 ns past a quarter point of clk_reg. At the
  // 6.25 ns core period no edge of any clock falls there, so no result
  // depends on the simulator's order of events within one time step.
  localparam real SKEW = 1.0;

  // Start each case on one of the five falling clk_reg edges in the 200 ns
  // that the clocks take to line up again, in turn, so that the quarter
  // points meet clk_core in different phases
  localparam int PHASES = 5;
  localparam real ALIGNED = 200.0;

  localparam int ACK_CYCLES = 16;
  localparam int LOW_CYCLES = 8;

  // Host modes after a reset seen before reg_ack
  localparam int HOLD = 0;
  localparam int RETRY = 1;
  localparam int STOP = 2;

  // Registers read back after every reset
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] LOOP_KP = 8'h04;
  localparam logic [7:0] LOOP_KI = 8'h05;
  localparam logic [7:0] SETTLE = 8'h06;
  localparam logic [7:0] POWER_FLOOR = 8'h07;
  localparam logic [7:0] OFFSET_2 = 8'h12;
  localparam logic [7:0] WEIGHT_I_1 = 8'h15;
  localparam int CHECKED_COUNT = 7;
  localparam logic [7:0] CHECKED [CHECKED_COUNT] = '{
    ID, LOOP_KP, LOOP_KI, SETTLE, POWER_FLOOR, OFFSET_2, WEIGHT_I_1
  };

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_dec = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_dec_n;
  logic        rst_reg_n;
  logic [7:0]  adc0_i = '0;
  logic [7:0]  adc0_q = '0;
  logic        adc0_valid = 1'b1;
  logic [7:0]  adc1_i = '0;
  logic [7:0]  adc1_q = '0;
  logic        adc1_valid = 1'b1;
  logic [7:0]  adc2_i = '0;
  logic [7:0]  adc2_q = '0;
  logic        adc2_valid = 1'b1;
  logic [7:0]  adc3_i = '0;
  logic [7:0]  adc3_q = '0;
  logic        adc3_valid = 1'b1;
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

  // Run state
  string       test_name = "";
  real         period_ns = 6.25;
  bit          checking = 1'b0;
  string       case_name = "";
  string       case_outcome = "";
  int          case_index = 0;
  int          case_errors = 0;
  int          cases_failed = 0;
  int          ack_rises = 0;
  bit          stuck = 1'b0;
  bit          read_watch = 1'b0;
  logic [15:0] read_stored = '0;
  logic [15:0] shadow [256];

  // Reset pulse driver
  event        pulse_start;
  bit          pulse_core = 1'b1;
  real         pulse_delay = 0.0;
  bit          pulse_done = 1'b1;

  function automatic logic [15:0] reset_value(logic [7:0] address);
    case (address)
      ID:          return 16'h4B4D;
      LOOP_KP:     return 16'h4000;
      LOOP_KI:     return 16'h01D1;
      SETTLE:      return 16'h0080;
      POWER_FLOOR: return 16'h0400;
      WEIGHT_I_1:  return 16'h0400;
      default:     return 16'h0000;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ID:          return "ID";
      LOOP_KP:     return "LOOP_KP";
      LOOP_KI:     return "LOOP_KI";
      SETTLE:      return "SETTLE";
      POWER_FLOOR: return "POWER_FLOOR";
      OFFSET_2:    return "OFFSET_2";
      WEIGHT_I_1:  return "WEIGHT_I_1";
      default:     return $sformatf("%02h", address);
    endcase
  endfunction

  task automatic reset_shadow();
    for (int address = 0; address < 256; address++) begin
      shadow[address] = reset_value(8'(address));
    end
  endtask

  task automatic error(string reason);
    $display("%0.1f ns: %s: error: %s", $realtime, case_name, reason);
    case_errors++;
  endtask

  // Check every rise of reg_ack
  always @(posedge reg_ack) begin
    if (checking) begin
      if (!rst_core_n) begin
        error("reg_ack rose while rst_core_n is low");
      end else if (!rst_reg_n) begin
        error("reg_ack rose while rst_reg_n is low");
      end else if (!reg_req) begin
        error("reg_ack rose while reg_req is low");
      end
      ack_rises++;
    end
  end

  // Check that reg_ack falls within three clk_reg cycles of a reset
  always @(negedge rst_core_n or negedge rst_reg_n) begin
    if (checking && reg_ack) begin
      repeat (3) @(posedge clk_reg);
      #(SKEW);
      if (reg_ack) begin
        error("reg_ack still high three clk_reg cycles after a reset fell");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking && $isunknown(reg_ack)) begin
      error("reg_ack is unknown");
    end
  end

  // Check the read data that a reset finds acknowledged
  always @(negedge clk_reg) begin
    if (read_watch && reg_ack && !rst_core_n && reg_rdata != read_stored) begin
      error($sformatf("reg_rdata is %04h while reg_ack is high in the reset, the value before it is %04h",
                      reg_rdata, read_stored));
    end
  end

  // Drive one reset pulse, pulse_delay after the trigger
  always @(pulse_start) begin
    #(pulse_delay);
    if (pulse_core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_reg_n = 1'b0;
    end
    #(RESET_LENGTH);
    if (pulse_core) begin
      rst_core_n = 1'b1;
    end else begin
      rst_reg_n = 1'b1;
    end
    pulse_done = 1'b1;
  end

  task automatic start_pulse(bit core, real delay);
    pulse_core = core;
    pulse_delay = delay;
    pulse_done = 1'b0;
    -> pulse_start;
  endtask

  // Wait for the pulse to end, then go on from a falling clk_reg edge
  task automatic wait_pulse();
    while (!pulse_done) begin
      @(negedge clk_reg);
    end
  endtask

  // Host

  task automatic raise(bit write, logic [7:0] address, logic [15:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'h0000;
    ack_rises = 0;
    reg_req = 1'b1;
  endtask

  task automatic wait_ack_low(output bit low);
    low = 1'b0;
    for (int cycle = 0; cycle < LOW_CYCLES; cycle++) begin
      @(negedge clk_reg);
      if (!reg_ack) begin
        low = 1'b1;
        return;
      end
    end
    error($sformatf("reg_ack still high %0d cycles after reg_req fell", LOW_CYCLES));
    stuck = 1'b1;
  endtask

  // Run one transfer, raised on the current falling clk_reg edge and ended on
  // the edge that sees reg_ack low again. A reset seen before reg_ack ends the
  // transfer in modes RETRY and STOP: the host lowers reg_req, and in RETRY
  // raises it again with retry_data on the first edge that sees reg_ack low.
  // The request raised again is held through the rest of the reset.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                          input int mode, input logic [15:0] retry_data,
                          output logic [15:0] value, output bit cut, output bit done);
    int waited = 0;
    bit low;
    string kind = "read";
    if (write) begin
      kind = "write";
    end
    value = 16'h0000;
    cut = 1'b0;
    done = 1'b0;
    if (stuck) begin
      return;
    end
    raise(write, address, data);
    forever begin
      @(negedge clk_reg);
      if (mode != HOLD && !cut && (!rst_core_n || !rst_reg_n)) begin
        reg_req = 1'b0;
        cut = 1'b1;
        wait_ack_low(low);
        if (!low || mode == STOP) begin
          return;
        end
        raise(write, address, retry_data);
        waited = 0;
      end else if (reg_ack) begin
        break;
      end else if (rst_core_n && rst_reg_n && waited >= ACK_CYCLES) begin
        error($sformatf("no reg_ack for the %s of %s within %0d cycles with both resets high",
                        kind, register_name(address), ACK_CYCLES));
        reg_req = 1'b0;
        stuck = 1'b1;
        return;
      end else if (rst_core_n && rst_reg_n) begin
        waited++;
      end
    end
    value = reg_rdata;
    if (ack_rises != 1) begin
      error($sformatf("reg_ack rose %0d times for one transfer", ack_rises));
    end
    reg_req = 1'b0;
    wait_ack_low(low);
    done = low;
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    bit cut;
    bit done;
    transfer(1'b1, address, data, HOLD, data, value, cut, done);
    shadow[address] = data;
  endtask

  task automatic check_register(logic [7:0] address);
    logic [15:0] value;
    bit cut;
    bit done;
    transfer(1'b0, address, 16'h0000, HOLD, 16'h0000, value, cut, done);
    if (done && value != shadow[address]) begin
      error($sformatf("%s reads %04h, expected %04h", register_name(address), value,
                      shadow[address]));
    end
  endtask

  task automatic check_registers();
    for (int index = 0; index < CHECKED_COUNT; index++) begin
      check_register(CHECKED[index]);
    end
  endtask

  // Write values other than the reset values, and read them back
  task automatic prepare_registers();
    write_register(LOOP_KP, 16'h1234);
    write_register(LOOP_KI, 16'h0123);
    write_register(SETTLE, 16'h0042);
    write_register(POWER_FLOOR, 16'h0555);
    write_register(OFFSET_2, 16'h0155);
    write_register(WEIGHT_I_1, 16'h0321);
    check_registers();
  endtask

  // Cases

  // Start a case from an idle port, past the gap that follows a transfer
  task automatic start_case(string name);
    repeat (4) @(negedge clk_reg);
    while ($realtime - ALIGNED * $floor($realtime / ALIGNED) != (case_index % PHASES) * REG_PERIOD) begin
      @(negedge clk_reg);
    end
    case_name = name;
    case_outcome = "";
    case_errors = 0;
    stuck = 1'b0;
    case_index++;
  endtask

  // Report the case, and after a failure restart both sides from reset so
  // that the next case starts from a known state
  task automatic end_case();
    if (case_errors == 0) begin
      $display("%s: %s: ok", case_name, case_outcome);
      return;
    end
    $display("%s: %s: FAILED", case_name, case_outcome);
    cases_failed++;
    wait_pulse();
    reg_req = 1'b0;
    #(SKEW);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    stuck = 1'b0;
    reset_shadow();
    if (test_name == "port_reset") begin
      prepare_registers();
    end
  endtask

  // A read raised in a core reset, in mission mode and in test mode, with
  // the reset's release swept over a whole clk_reg cycle in 1 ns steps. In
  // test mode the reset port drives the core directly, so the core leaves
  // reset two clk_core edges earlier than through its synchronizer: the read
  // must never be acknowledged later than in mission mode, and earlier at
  // some phase of the release. Every pulse starts 0.3 ns past a whole ns, off
  // the edges of all three clocks.
  task automatic run_test_mode();
    real latency [2][40];
    int earlier = 0;
    int later = 0;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      for (int step = 0; step < 40; step++) begin
        real released;
        logic [15:0] value;
        bit cut;
        bit done;
        repeat (4) @(negedge clk_reg);
        while ($realtime - ALIGNED * $floor($realtime / ALIGNED) != 0.0) begin
          @(negedge clk_reg);
        end
        case_name = $sformatf("test_mode %0d, release %0d.3 ns into the cycle", mode, step);
        case_outcome = "";
        case_errors = 0;
        stuck = 1'b0;
        case_index++;
        released = $realtime + step + 0.3 + RESET_LENGTH;
        start_pulse(1'b1, step + 0.3);
        @(negedge clk_reg);
        transfer(1'b0, LOOP_KP, 16'h0000, HOLD, 16'h0000, value, cut, done);
        latency[mode][step] = $realtime - released;
        case_outcome = done ? $sformatf("acknowledged %0.1f ns after the release", latency[mode][step])
                            : "not acknowledged";
        if (done && value != reset_value(LOOP_KP)) begin
          error($sformatf("LOOP_KP reads %04h after the reset, expected %04h", value, reset_value(LOOP_KP)));
        end
        wait_pulse();
        reset_shadow();
        end_case();
      end
    end
    test_mode = 1'b0;

    for (int step = 0; step < 40; step++) begin
      // Compare with 1 ns of margin, since the times are taken at different
      // absolute times and differ by whole clk_reg cycles
      if (latency[1][step] > latency[0][step] + 1.0) begin
        $display("test_mode: release %0d.3 ns: test mode acknowledged %0.1f ns after mission mode", step,
                 latency[1][step] - latency[0][step]);
        later++;
        cases_failed++;
      end else if (latency[1][step] < latency[0][step] - 1.0) begin
        earlier++;
      end
    end
    $display("test_mode: test mode acknowledged earlier at %0d and later at %0d of 40 release phases", earlier,
             later);
    if (earlier == 0) begin
      $display("test_mode: test mode never acknowledged earlier, so the core did not leave reset with the port");
      cases_failed++;
    end
  endtask

  // A write raised in a core reset that began 1 to 8 cycles before it
  task automatic run_hold();
    for (int delay = 0; delay < 8; delay++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [15:0] data = {8'(case_index), 8'h42};
        real after = (delay + 1) * REG_PERIOD - quarter * QUARTER - SKEW;
        logic [15:0] value;
        bit cut;
        bit done;
        start_case($sformatf("hold %0d, request %0.0f ns after rst_core_n fell", case_index, after));
        start_pulse(1'b1, quarter * QUARTER + SKEW);
        repeat (delay + 1) @(negedge clk_reg);
        transfer(1'b1, SETTLE, data, HOLD, data, value, cut, done);
        case_outcome = done ? $sformatf("acknowledged at %0.1f ns", $realtime) : "not acknowledged";
        wait_pulse();
        reset_shadow();
        if (done) begin
          shadow[SETTLE] = data;
        end
        check_registers();
        end_case();
      end
    end
  endtask

  // A write cut by a core reset at every quarter cycle from its request until
  // after its reg_ack, retried with the same data and then with other data
  task automatic run_retry();
    for (int pass = 0; pass < 2; pass++) begin
      for (int quarter = 0; quarter < 32; quarter++) begin
        logic [15:0] data = {8'(case_index), 8'h42};
        logic [15:0] retry_data = pass == 0 ? data : {8'(case_index), 8'h24};
        real delay = quarter * QUARTER + SKEW;
        string kind = "same data";
        logic [15:0] value;
        bit cut;
        bit done;
        if (pass == 1) begin
          kind = "other data";
        end
        start_case($sformatf("retry %0d, rst_core_n falls %0.0f ns after the request, %s",
                             case_index, delay, kind));
        start_pulse(1'b1, delay);
        transfer(1'b1, SETTLE, data, RETRY, retry_data, value, cut, done);
        case_outcome = {cut ? "cut and retried" : "completed before the reset",
                        done ? $sformatf(", acknowledged at %0.1f ns", $realtime) : ", not acknowledged"};
        wait_pulse();

        // Reset values, and the retry's data if the reset cut the write
        reset_shadow();
        if (cut && done) begin
          shadow[SETTLE] = retry_data;
        end
        check_registers();
        end_case();
      end
    end
  endtask

  // A read of a register that holds a value other than 0 cut by a core reset
  // at every quarter cycle. A read acknowledged before the reset returns the
  // value before it, and the read raised again returns the reset value.
  task automatic run_read();
    for (int pass = 0; pass < 2; pass++) begin
      for (int quarter = 0; quarter < 32; quarter++) begin
        logic [7:0] address = pass == 0 ? SETTLE : ID;
        logic [15:0] stored;
        logic [15:0] expected;
        real delay = quarter * QUARTER + SKEW;
        logic [15:0] value;
        bit cut;
        bit done;
        start_case($sformatf("read %0d of %s, rst_core_n falls %0.0f ns after the request",
                             case_index, register_name(address), delay));
        if (address == SETTLE) begin
          write_register(SETTLE, {8'(case_index), 8'h42});
          repeat (4) @(negedge clk_reg);
        end
        stored = shadow[address];
        read_stored = stored;
        read_watch = 1'b1;
        start_pulse(1'b1, delay);
        transfer(1'b0, address, 16'h0000, RETRY, 16'h0000, value, cut, done);
        read_watch = 1'b0;
        expected = cut ? reset_value(address) : stored;
        case_outcome = {cut ? "cut and retried" : "completed before the reset",
                        done ? $sformatf(", read %04h", value) : ", not acknowledged"};
        if (done && value == 16'h0000) begin
          error($sformatf("the read of %s returned a cleared 0000", register_name(address)));
        end else if (done && value != expected) begin
          error($sformatf("the read of %s returned %04h, expected %04h", register_name(address),
                          value, expected));
        end
        wait_pulse();
        reset_shadow();
        check_registers();
        end_case();
      end
    end
  endtask

  // A write cut by a port reset at every quarter cycle. The host reads the
  // addressed register first, which must hold the old or the new value, and
  // then starts the write again.
  task automatic run_port_reset();
    prepare_registers();
    for (int quarter = 0; quarter < 32; quarter++) begin
      logic [7:0] address = quarter % 3 == 0 ? SETTLE : (quarter % 3 == 1 ? LOOP_KI : WEIGHT_I_1);
      logic [15:0] old_value = shadow[address];
      logic [15:0] new_value = {4'h0, 4'(case_index), 8'hA5};
      real delay = quarter * QUARTER + SKEW;
      logic [15:0] value;
      bit cut;
      bit done;
      start_case($sformatf("port reset %0d, write %04h to %s, rst_reg_n falls %0.0f ns after the request",
                           case_index, new_value, register_name(address), delay));
      start_pulse(1'b0, delay);
      transfer(1'b1, address, new_value, STOP, new_value, value, cut, done);
      if (cut) begin
        transfer(1'b0, address, 16'h0000, HOLD, 16'h0000, value, cut, done);
        case_outcome = $sformatf("cut, then %s read %04h", register_name(address), value);
        if (done && value != old_value && value != new_value) begin
          error($sformatf("%s reads %04h, neither the old %04h nor the new %04h",
                          register_name(address), value, old_value, new_value));
        end
        shadow[address] = value;
        check_registers();
        write_register(address, new_value);
      end else begin
        case_outcome = "completed before the reset";
        shadow[address] = new_value;
      end
      wait_pulse();
      check_registers();
      end_case();
    end
  endtask

  // Start the run
  initial begin
    // Assert the resets here and not in their declarations, so that a
    // four-state simulator sees a falling edge at time 0.
    rst_core_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_shadow();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name != "hold" && test_name != "retry" && test_name != "read"
        && test_name != "port_reset" && test_name != "test_mode") begin
      $display("BENCH FAIL: +test=%s is not one of hold, retry, read, port_reset and test_mode", test_name);
      $finish;
    end

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #(DEC_PERIOD / 2.0) clk_dec = ~clk_dec;
      forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      begin
        #(WATCHDOG);
        $display("BENCH FAIL: watchdog: %s did not end within %0.0f ns", test_name, WATCHDOG);
        $finish;
      end
    join_none

    // Release the resets and run plain transfers
    #(6 * REG_PERIOD + SKEW);
    rst_core_n = 1'b1;
    rst_dec_n = 1'b1;
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    checking = 1'b1;
    $display("%s: clk_core %0.3f ns, plain transfers after reset", test_name, period_ns);
    start_case("plain transfers");
    prepare_registers();
    case_outcome = "every register read back";
    end_case();

    if (test_name == "hold") begin
      run_hold();
    end else if (test_name == "retry") begin
      run_retry();
    end else if (test_name == "read") begin
      run_read();
    end else if (test_name == "test_mode") begin
      run_test_mode();
    end else begin
      run_port_reset();
    end

    if (cases_failed == 0) begin
      $display("%s: %0d cases passed", test_name, case_index);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d cases of %s failed", cases_failed, case_index, test_name);
    end
    $finish;
  end
