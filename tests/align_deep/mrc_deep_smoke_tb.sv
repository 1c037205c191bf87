// Smoke run of both derivative levels

`timescale 1ns/1ps

module mrc_deep_smoke_tb;

  localparam real CORE_PERIOD = 6.25;
  localparam real DEC_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_dec = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_dec_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [3:0][7:0] adc_i = '0;
  logic [3:0][7:0] adc_q = '0;
  logic [3:0]  adc_valid = '0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  logic        channel_rst_n = 1'b1;
  logic [7:0]  channel_adc_i = '0;
  logic [7:0]  channel_adc_q = '0;
  logic        channel_adc_valid = 1'b0;
  logic [10:0] channel_offset = '0;
  logic [1:0]  channel_decision = '0;
  logic        channel_decision_valid = 1'b0;
  logic [1:0]  channel_stat_sel = 2'd3;
  logic        channel_loop_enable = 1'b0;
  logic [3:0]  channel_scan_out;
  logic [23:0] wsample;
  logic        wsample_valid;
  logic [31:0] stat;

  int unsigned cycles = 6000;
  int unsigned lag = 0;
  logic [16:0] reference_history [4096];
  bit          rebased = 1'b0;
  int unsigned core_cycle = 0;
  int unsigned failures = 0;
  int unsigned checked = 0;
  int unsigned channel_valid = 0;
  bit          checking = 1'b0;
  int unsigned sweeps_started = 0;
  int unsigned sweeps_done = 0;
  int          pass_started = -1;
  logic [15:0] read_value;

  mrc_top_deep u_top (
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  mrc_channel_deep u_channel (
    .clk_core       (clk_core),
    .rst_n          (channel_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (channel_scan_out),
    .adc_i          (channel_adc_i),
    .adc_q          (channel_adc_q),
    .adc_valid      (channel_adc_valid),
    .wsample        (wsample),
    .wsample_valid  (wsample_valid),
    .stat           (stat),
    .weight         ({12'd1024, 12'd0}),
    .decision       (channel_decision),
    .decision_valid (channel_decision_valid),
    .delay_offset   (channel_offset),
    .stat_sel       (channel_stat_sel),
    .loop_kp        (16'h4000),
    .loop_ki        (16'h01D1),
    .loop_enable    (channel_loop_enable)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(DEC_PERIOD / 2.0) clk_dec = ~clk_dec;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  task automatic fail(string reason);
    failures++;
    if (failures <= 8) begin
      $display("deep-smoke: cycle %0d: %s", core_cycle, reason);
    end
  endtask

  // One four-phase transfer on clk_reg
  task automatic transfer(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    int unsigned waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 40) begin
        fail($sformatf("no reg_ack for address %02h", address));
        break;
      end
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 40) begin
        fail("reg_ack does not fall");
        break;
      end
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    transfer(1'b0, address, 16'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end else begin
      $display("deep-smoke: %s reads %h", name, value);
    end
  endtask

  task automatic expect_port(int channel, logic [10:0] expected, string when);
    logic [10:0] value;
    case (channel)
      0:       value = u_top.u_channel0.delay_offset;
      1:       value = u_top.u_channel1.delay_offset;
      2:       value = u_top.u_channel2.delay_offset;
      default: value = u_top.u_channel3.delay_offset;
    endcase
    if (value !== expected) begin
      fail($sformatf("u_channel%0d.delay_offset is %0d %s, expected %0d", channel, value, when, expected));
    end else begin
      $display("deep-smoke: u_channel%0d.delay_offset is %0d %s", channel, value, when);
    end
  endtask

  // Half a period after each core edge, check that no output is unknown
  // once the resets are released, then drive random ADC samples and the
  // lone partition's offset through the values at the edges of its range
  always @(posedge clk_core) begin
    core_cycle++;
    #(CORE_PERIOD / 2.0);
    if (checking) begin
      checked++;
      if ($isunknown({scan_out, dec_valid, reg_ack})) begin
        fail("a top output is unknown");
      end
      if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
        fail("dec_data is unknown while dec_valid");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail("reg_rdata is unknown while reg_ack");
      end
      if ($isunknown({channel_scan_out, wsample, wsample_valid, stat})) begin
        fail("a partition output is unknown");
      end
      if (wsample_valid === 1'b1) begin
        channel_valid++;
      end
    end

    for (int k = 0; k < 4; k++) begin
      adc_i[k] = 8'($urandom);
      adc_q[k] = 8'($urandom);
      adc_valid[k] = ($urandom_range(9) != 0);
    end

    // With a lag, channel 1 takes channel 0's samples that many cycles late
    reference_history[core_cycle % 4096] = {adc_i[0], adc_q[0], adc_valid[0]};
    if (lag > 0 && core_cycle > lag) begin
      {adc_i[1], adc_q[1], adc_valid[1]} = reference_history[(core_cycle - lag) % 4096];
    end
    channel_adc_i = 8'($urandom);
    channel_adc_q = 8'($urandom);
    channel_adc_valid = ($urandom_range(9) != 0);
    channel_decision = 2'($urandom);
    channel_decision_valid = core_cycle[0];
    if (core_cycle % 400 == 0) begin
      case ($urandom_range(5))
        0:       channel_offset = 11'd2047;
        1:       channel_offset = 11'd1024;
        2:       channel_offset = 11'($urandom_range(3));
        3:       channel_offset = channel_offset + 11'd1;
        4:       channel_offset = channel_offset - 11'd2;
        default: channel_offset = 11'($urandom);
      endcase
    end
    channel_loop_enable = (core_cycle > 3000);
  end

  // Follow the sweeps, checking that channel 0 holds the pass offset from
  // the cycle after each start in SEARCH and that each sweep ends at 2,047
  always @(posedge clk_core) begin
    logic [10:0] pass_offset;
    if (pass_started >= 0) begin
      case (pass_started)
        0:       pass_offset = 11'd1024;
        1:       pass_offset = 11'd2047;
        default: pass_offset = 11'd0;
      endcase
      if (u_top.offset_port[0] !== pass_offset) begin
        fail($sformatf("channel 0 is at %0d in pass %0d, expected %0d", u_top.offset_port[0], pass_started, pass_offset));
      end
      pass_started = -1;
    end
    if (checking && u_top.sweep_start === 1'b1) begin
      sweeps_started++;
      if (u_top.u_acquisition.state == 3'd1) begin
        pass_started = int'(u_top.u_acquisition.pass);
      end
      $display("deep-smoke: cycle %0d: sweep of channel %0d starts, state %0d, pass %0d", core_cycle,
               u_top.sweep_channel, u_top.u_acquisition.state, u_top.u_acquisition.pass);
    end
    if (checking && u_top.sweep_done === 1'b1) begin
      sweeps_done++;
      $display("deep-smoke: cycle %0d: sweep of channel %0d ends at offset %0d, found %0d, best offset %0d", core_cycle,
               u_top.sweep_channel, u_top.sweep_offset, u_top.sweep_found, u_top.sweep_best);
      if (u_top.sweep_offset !== 11'd2047) begin
        fail("the sweep does not end at offset 2,047");
      end
    end

    // Check that a channel 1 lagging by the given samples is found and
    // rebased to offset 0, with channel 0 at the lag
    if (checking && !rebased && u_top.u_acquisition.state == 3'd3) begin
      rebased = 1'b1;
      $display("deep-smoke: cycle %0d: rebased with found channels %b, offsets %0d %0d %0d %0d", core_cycle,
               u_top.acq_found, u_top.offset_port[0], u_top.offset_port[1], u_top.offset_port[2], u_top.offset_port[3]);
      if (lag > 0 && (u_top.acq_found[1:0] !== 2'b11 || u_top.offset_port[0] !== 11'(lag) || u_top.offset_port[1] !== 11'd0)) begin
        fail($sformatf("channel 1 lagging by %0d is not rebased to offsets %0d and 0", lag, lag));
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("lag=%d", lag));
    $display("deep-smoke: mrc_top_deep and mrc_channel_deep for %0d core cycles, channel 1 lagging by %0d", cycles, lag);

    // Assert every reset before the first edge, for five clk_reg cycles
    #1;
    rst_core_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_reg_n = 1'b0;
    channel_rst_n = 1'b0;
    #(5.0 * REG_PERIOD + 2.0);
    rst_core_n = 1'b1;
    rst_dec_n = 1'b1;
    rst_reg_n = 1'b1;
    channel_rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;

    // Registers of the derivative
    expect_read(8'h00, 16'h4B4D, "ID");
    expect_read(8'h0B, 16'h3000, "REVISION");
    transfer(1'b1, 8'h11, 16'hFFFF, read_value);
    expect_read(8'h11, 16'h07FF, "OFFSET_1 after a write of ffff");
    expect_port(1, 11'd2047, "after the write");
    transfer(1'b1, 8'h12, 16'd1024, read_value);
    expect_read(8'h12, 16'd1024, "OFFSET_2");
    expect_port(2, 11'd1024, "after the write");

    // Start an acquisition: channel 0 holds the first pass offset and
    // channel 1 steps through the sweep
    transfer(1'b1, 8'h01, 16'h0001, read_value);
    repeat (10) @(posedge clk_core);
    expect_port(0, 11'd1024, "in the first pass");
    expect_port(1, 11'd15, "in the first sweep step");
    repeat (320) @(posedge clk_core);
    expect_port(1, 11'd31, "in the second sweep step");

    while (core_cycle < cycles) begin
      @(posedge clk_core);
    end
    $display("deep-smoke: %0d checked cycles, %0d valid partition outputs, %0d sweeps started and %0d ended, %0d failures",
             checked, channel_valid, sweeps_started, sweeps_done, failures);
    if (lag > 0 && !rebased) begin
      fail("the acquisition did not reach PHASE");
    end
    if (failures == 0 && channel_valid > 0) begin
      $display("DEEP SMOKE PASS");
      $finish;
    end else begin
      $display("DEEP SMOKE FAIL");
      $fatal(1, "deep-smoke: failed");
    end
  end

endmodule
