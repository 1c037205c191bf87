// Register port unit testbench

`timescale 1ns/1ps

module mrc_register_port_tb;

  localparam real CORE_PERIOD = 6.25;
  localparam real REG_PERIOD = 40.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real WATCHDOG = 20_000_000.0;
  localparam int  ACK_CYCLES = 16;
  localparam int  LOW_CYCLES = 8;

  // Sweep reset edges in 1 ns steps from 0.5 ns. Half-integer times are never
  // an edge of either clock, so no result depends on the order of events
  // within one time step.
  localparam real STEP = 1.0;
  localparam real SKEW = 0.5;
  localparam int  STEPS = 360;

  // Start cases on each of the five falling clk_reg edges in the 200 ns that
  // both clocks take to line up again, so that the sweep meets clk_core in
  // every phase that it can have at a clk_reg edge
  localparam int  PHASES = 5;
  localparam real ALIGNED = 200.0;

  localparam int HOLD = 0;
  localparam int RETRY = 1;

  // Pins, and the resets that the top's synchronizers make of them
  logic        clk_reg = 1'b0;
  logic        clk_core = 1'b0;
  logic        reg_reset_n;
  logic        core_reset_n;
  logic        rst_reg_n;
  logic        rst_core_n;
  logic        test_mode = 1'b0;

  // Port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;

  mrc_reset_sync u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (reg_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_reg_n)
  );

  mrc_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (core_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n)
  );

  // The port takes the core reset pin itself as core_reset_n where it has
  // that input
  mrc_register_port dut (.*);

  // Run state
  bit          checking = 1'b0;
  bit          stuck = 1'b0;
  string       sweep_name = "";
  string       case_name = "";
  int          case_errors = 0;
  int          cases = 0;
  int          cases_failed = 0;
  int          sweep_cases = 0;
  int          sweep_failed = 0;
  int          ack_rises = 0;
  int          reported = 8;

  // Transfers of the case, and the strobes that the core took
  logic        case_write;
  logic [7:0]  case_address;
  logic [15:0] case_data;
  logic [15:0] case_retry_data;
  int          first_strobes = 0;
  int          retry_strobes = 0;
  bit          retry_seen = 1'b0;

  // Reset pulse driver
  event        pulse_start;
  bit          pulse_core = 1'b1;
  real         pulse_delay = 0.0;
  bit          pulse_done = 1'b1;

  // Register file stand-in
  // Its contents have no reset, so that every write the core takes, also one
  // before a core reset, stays visible to the checks.
  logic [15:0] memory [256];

  task automatic error(string reason);
    if (case_errors == 0 && sweep_failed < reported) begin
      $display("register-port: %s: %s", sweep_name, case_name);
    end
    if (sweep_failed < reported) begin
      $display("  %0.1f ns: %s", $realtime, reason);
    end
    case_errors++;
  endtask

  // Clocks, with rising edges at 3.125 + 6.25 k and 20 + 40 k ns
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // Perform accesses as the register file does, one per strobe
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_rdata <= 16'h0000;
    end else if (access_valid) begin
      access_rdata <= memory[access_address];
      if (access_write) begin
        memory[access_address] <= access_wdata;
      end
      if (checking) begin
        count_strobe();
      end
    end
  end

  // A read and its retry take the same fields, so both count as first strobes
  task automatic count_strobe();
    bit fields = access_write == case_write && access_address == case_address;
    if (fields && (!case_write || access_wdata == case_data) && !retry_seen) begin
      first_strobes++;
    end else if (fields && (!case_write || access_wdata == case_retry_data)) begin
      retry_strobes++;
      retry_seen = 1'b1;
    end else begin
      error($sformatf("made-up access: write %b, address %02h, data %04h", access_write,
                      access_address, access_wdata));
    end
  endtask

  // Hold the access fields while any part of the core holds the request,
  // from the first synchronizer stage to the acknowledge
  logic core_holds;
  assign core_holds = dut.u_request_sync.stage1 || dut.request_seen || access_valid
                      || dut.acknowledge_level;

  always @(access_write or access_address or access_wdata) begin
    if (checking && core_holds) begin
      error($sformatf("access fields changed to write %b, address %02h, data %04h while the core holds the request",
                      access_write, access_address, access_wdata));
    end
  end

  // Check every rise of reg_ack
  always @(posedge reg_ack) begin
    if (checking) begin
      if (!core_reset_n) begin
        error("reg_ack rose while rst_core_n is low");
      end else if (!reg_reset_n) begin
        error("reg_ack rose while rst_reg_n is low");
      end else if (!reg_req) begin
        error("reg_ack rose while reg_req is low");
      end
      ack_rises++;
    end
  end

  // Check that reg_ack falls within three clk_reg cycles of a reset
  always @(negedge core_reset_n or negedge reg_reset_n) begin
    if (checking && reg_ack) begin
      repeat (3) @(posedge clk_reg);
      #(SKEW);
      if (reg_ack) begin
        error("reg_ack still high three clk_reg cycles after a reset fell");
      end
    end
  end

  // Drive one reset pulse, pulse_delay after the trigger
  always @(pulse_start) begin
    #(pulse_delay);
    if (pulse_core) begin
      core_reset_n = 1'b0;
    end else begin
      reg_reset_n = 1'b0;
    end
    #(RESET_LENGTH);
    if (pulse_core) begin
      core_reset_n = 1'b1;
    end else begin
      reg_reset_n = 1'b1;
    end
    pulse_done = 1'b1;
  end

  task automatic start_pulse(bit core, real delay);
    pulse_core = core;
    pulse_delay = delay;
    pulse_done = 1'b0;
    -> pulse_start;
  endtask

  task automatic wait_pulse();
    while (!pulse_done) begin
      @(negedge clk_reg);
    end
  endtask

  // Host, on falling clk_reg edges

  task automatic raise(logic [15:0] data);
    reg_write = case_write;
    reg_addr = case_address;
    reg_wdata = case_write ? data : 16'h0000;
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

  // Run the case's transfer from the current falling edge. In RETRY a reset
  // seen before reg_ack ends it: reg_req falls, and rises again with the
  // retry data on the first edge that sees reg_ack low.
  task automatic transfer(input int mode, output logic [15:0] value, output bit cut,
                          output bit done);
    int waited = 0;
    bit low;
    value = 16'h0000;
    cut = 1'b0;
    done = 1'b0;
    raise(case_data);
    forever begin
      @(negedge clk_reg);
      if (mode == RETRY && !cut && (!core_reset_n || !reg_reset_n)) begin
        reg_req = 1'b0;
        cut = 1'b1;
        wait_ack_low(low);
        if (!low) begin
          return;
        end
        raise(case_retry_data);
        waited = 0;
      end else if (reg_ack) begin
        break;
      end else if (core_reset_n && reg_reset_n && waited >= ACK_CYCLES) begin
        error($sformatf("no reg_ack within %0d cycles with both resets high", ACK_CYCLES));
        reg_req = 1'b0;
        stuck = 1'b1;
        return;
      end else if (core_reset_n && reg_reset_n) begin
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

  // Cases

  task automatic start_sweep(string name);
    sweep_name = name;
    sweep_cases = 0;
    sweep_failed = 0;
  endtask

  task automatic end_sweep();
    $display("register-port: %s: %0d cases, %0d failed", sweep_name, sweep_cases, sweep_failed);
  endtask

  task automatic start_case(string name, bit write, logic [7:0] address, int phase);
    repeat (4) @(negedge clk_reg);
    while ($realtime - ALIGNED * $floor($realtime / ALIGNED) != phase * REG_PERIOD) begin
      @(negedge clk_reg);
    end
    case_name = name;
    case_errors = 0;
    stuck = 1'b0;
    case_write = write;
    case_address = address;
    case_data = {8'(cases), 8'h5A};
    case_retry_data = write ? {8'(cases), 8'hA5} : 16'h0000;
    first_strobes = 0;
    retry_strobes = 0;
    retry_seen = 1'b0;
    cases++;
    sweep_cases++;
  endtask

  // Judge the strobes and the data, and restart both sides after a failure
  task automatic end_case(logic [15:0] value, bit cut, bit done, logic [15:0] stored);
    wait_pulse();
    repeat (8) @(negedge clk_reg);
    if (!stuck) begin
      if (!case_write && done && value != stored) begin
        error($sformatf("the read returned %04h, the register holds %04h", value, stored));
      end
      if (case_write && first_strobes > 1) begin
        error($sformatf("the first request was performed %0d times", first_strobes));
      end
      if (!cut && first_strobes != 1) begin
        error($sformatf("the transfer was acknowledged and performed %0d times", first_strobes));
      end
      if (cut && case_write && retry_strobes != 1) begin
        error($sformatf("the retry was acknowledged and performed %0d times", retry_strobes));
      end
      if (cut && !case_write && (first_strobes < 1 || first_strobes > 2)) begin
        error($sformatf("a cut read and its retry were performed %0d times", first_strobes));
      end
      if (case_write && memory[case_address] != (cut ? case_retry_data : case_data)) begin
        error($sformatf("the register holds %04h, expected %04h", memory[case_address],
                        cut ? case_retry_data : case_data));
      end
    end
    if (case_errors == 0) begin
      return;
    end
    cases_failed++;
    sweep_failed++;
    reg_req = 1'b0;
    #(SKEW);
    core_reset_n = 1'b0;
    reg_reset_n = 1'b0;
    #(RESET_LENGTH);
    core_reset_n = 1'b1;
    reg_reset_n = 1'b1;
    repeat (4) @(negedge clk_reg);
  endtask

  // A transfer and a reset pulse that falls delay after the request, or
  // before it where delay is negative
  task automatic run_case(string name, int mode, bit core, bit write, real delay, int phase);
    logic [7:0] address = 8'(cases * 7);
    int cycles = 0;
    logic [15:0] stored;
    logic [15:0] value;
    bit cut;
    bit done;
    start_case(name, write, address, phase);
    stored = memory[address];
    while (cycles * REG_PERIOD + delay < 0.0) begin
      cycles++;
    end
    start_pulse(core, cycles * REG_PERIOD + delay);
    repeat (cycles) @(negedge clk_reg);
    transfer(mode, value, cut, done);
    end_case(value, cut, done, stored);
  endtask

  task automatic run_plain();
    start_sweep("plain transfers");
    for (int index = 0; index < 16; index++) begin
      logic [15:0] value;
      bit cut;
      bit done;
      logic [15:0] stored;
      start_case($sformatf("plain %0d", index), index % 2 == 0, 8'(index * 3), index % PHASES);
      stored = memory[case_address];
      transfer(HOLD, value, cut, done);
      end_case(value, cut, done, stored);
    end
    end_sweep();
  endtask

  task automatic run_sweep(string name, int mode, bit core, bit write, bit ahead);
    string kind = "read";
    string pin = "rst_reg_n";
    if (write) begin
      kind = "write";
    end
    if (core) begin
      pin = "rst_core_n";
    end
    start_sweep(name);
    for (int index = 0; index < STEPS; index++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        real delay = SKEW + index * STEP;
        if (ahead) begin
          run_case($sformatf("%s raised %0.1f ns after %s fell, phase %0d", kind, delay, pin, phase),
                   mode, core, write, -delay, phase);
        end else begin
          run_case($sformatf("%s, %s falls %0.1f ns after the request, phase %0d", kind, pin, delay,
                             phase), mode, core, write, delay, phase);
        end
      end
    end
    end_sweep();
  endtask

  initial begin
    // Assert the resets here and not in their declarations, so that a
    // four-state simulator sees a falling edge at time 0.
    reg_reset_n = 1'b0;
    core_reset_n = 1'b0;
    void'($value$plusargs("reported=%d", reported));
    for (int address = 0; address < 256; address++) begin
      memory[address] = 16'h8000 | 16'(address * 16'h0101);
    end
    fork
      begin
        #(WATCHDOG);
        $display("register-port: watchdog: the run did not end within %0.0f ns", WATCHDOG);
        $display("REGISTER PORT FAIL");
        $finish;
      end
    join_none

    #(6 * REG_PERIOD + SKEW);
    reg_reset_n = 1'b1;
    core_reset_n = 1'b1;
    @(negedge clk_reg);
    checking = 1'b1;

    run_plain();
    run_sweep("write cut by rst_reg_n", RETRY, 1'b0, 1'b1, 1'b0);
    run_sweep("read cut by rst_reg_n", RETRY, 1'b0, 1'b0, 1'b0);
    run_sweep("write cut by rst_core_n", RETRY, 1'b1, 1'b1, 1'b0);
    run_sweep("read cut by rst_core_n", RETRY, 1'b1, 1'b0, 1'b0);
    run_sweep("write raised in rst_reg_n", HOLD, 1'b0, 1'b1, 1'b1);
    run_sweep("write raised in rst_core_n", HOLD, 1'b1, 1'b1, 1'b1);

    $display("register-port: %0d cases, %0d failed", cases, cases_failed);
    if (cases_failed == 0) begin
      $display("REGISTER PORT PASS");
    end else begin
      $display("REGISTER PORT FAIL");
    end
    $finish;
  end

endmodule
