// Register file

module mrc_register_file #(
  parameter int LAGS = 24,
  parameter int OFFSET_BITS = 10,
  parameter logic [7:0] REVISION_BASE  = 8'h20,
  parameter logic [7:0] REVISION_METAL = 8'h00
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [7:0]             access_address,
  input  logic [15:0]            access_wdata,
  output logic [15:0]            access_rdata,

  output logic                   acq_enable,
  output logic                   acq_start,
  output logic                   weight_auto,
  output logic [3:0]             manual_mask,
  output logic [3:0]             manual_loop_enable,
  output logic                   manual_phase,
  output logic                   stop_capture,
  output logic [15:0]            loop_kp,
  output logic [15:0]            loop_ki,
  output logic [15:0]            settle,
  output logic [15:0]            power_floor,
  output logic [15:0]            corr_threshold,
  output logic [OFFSET_BITS-1:0] reg_offset0,
  output logic [OFFSET_BITS-1:0] reg_offset1,
  output logic [OFFSET_BITS-1:0] reg_offset2,
  output logic [OFFSET_BITS-1:0] reg_offset3,
  output logic [23:0]            reg_weight0,
  output logic [23:0]            reg_weight1,
  output logic [23:0]            reg_weight2,
  output logic [23:0]            reg_weight3,
  output logic                   drop_clear,

  input  logic [15:0]            status,
  input  logic [OFFSET_BITS-1:0] live_offset0,
  input  logic [OFFSET_BITS-1:0] live_offset1,
  input  logic [OFFSET_BITS-1:0] live_offset2,
  input  logic [OFFSET_BITS-1:0] live_offset3,
  input  logic [23:0]            live_weight0,
  input  logic [23:0]            live_weight1,
  input  logic [23:0]            live_weight2,
  input  logic [23:0]            live_weight3,
  input  logic [3:0]             live_mask,
  input  logic [3:0]             live_loop_enable,
  input  logic                   live_phase,
  input  logic                   drop_pulse
);

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h02;
  localparam logic [7:0] ADDRESS_MANUAL         = 8'h03;
  localparam logic [7:0] ADDRESS_LOOP_KP        = 8'h04;
  localparam logic [7:0] ADDRESS_LOOP_KI        = 8'h05;
  localparam logic [7:0] ADDRESS_SETTLE         = 8'h06;
  localparam logic [7:0] ADDRESS_POWER_FLOOR    = 8'h07;
  localparam logic [7:0] ADDRESS_CORR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_DROP_COUNT     = 8'h09;
  localparam logic [7:0] ADDRESS_LAGS           = 8'h0A;
  localparam logic [7:0] ADDRESS_REVISION       = 8'h0B;

  localparam logic [15:0] IDENTIFIER = 16'h4B4D;

  logic                   write_strobe;
  logic                   acq_stop;
  logic [15:0]            drop_count;
  logic [OFFSET_BITS-1:0] offset         [4];
  logic [11:0]            weight_i       [4];
  logic [11:0]            weight_q       [4];
  logic [OFFSET_BITS-1:0] live_offset    [4];
  logic [23:0]            live_weight    [4];
  logic [15:0]            read_value;

  assign live_offset[0] = live_offset0;
  assign live_offset[1] = live_offset1;
  assign live_offset[2] = live_offset2;
  assign live_offset[3] = live_offset3;
  assign live_weight[0] = live_weight0;
  assign live_weight[1] = live_weight1;
  assign live_weight[2] = live_weight2;
  assign live_weight[3] = live_weight3;

  assign write_strobe = access_valid && access_write;

  // Open every clock gate during reset
  // A gated register gets no clock edge while its enable is low, and a
  // simulation that starts with rst_n already low gives no reset edge
  // either. Passing the clock during reset loads the reset values there.
  logic resetting;

  assign resetting = !rst_n;

  // Decode the control write
  assign acq_stop = write_strobe && access_address == ADDRESS_CONTROL
                 && acq_enable && !access_wdata[0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      acq_enable  <= 1'b0;
      weight_auto <= 1'b0;
      acq_start   <= 1'b0;
    end else begin
      acq_start <= write_strobe && access_address == ADDRESS_CONTROL
                && !acq_enable && access_wdata[0];
      if (write_strobe && access_address == ADDRESS_CONTROL) begin
        acq_enable  <= access_wdata[0];
        weight_auto <= access_wdata[1];
      end
    end
  end

  // Load MANUAL by write or on acquisition stop
  // A stop takes the values that the channels and the combiner take in
  // the cycle after the write. The loop enables are the partitions' next
  // port values in the write cycle. The mask and the symbol phase feed the
  // combiner from the controller's own registers, so they are taken one
  // cycle later (stop_capture), when those registers hold the values that
  // the controller gave them at the write; the top keeps the combiner on
  // the controller's registers through that cycle.
  logic manual_write;
  logic manual_load;
  logic manual_clock;

  assign manual_write = write_strobe && access_address == ADDRESS_MANUAL && !acq_enable;
  assign manual_load  = acq_stop || stop_capture || manual_write;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stop_capture <= 1'b0;
    end else begin
      stop_capture <= acq_stop;
    end
  end

  mrc_clock_gate u_manual_gate (
    .clk         (clk_core),
    .enable      (manual_load || resetting),
    .test_enable (scan_en),
    .gated_clk   (manual_clock)
  );

  always_ff @(posedge manual_clock or negedge rst_n) begin
    if (!rst_n) begin
      manual_mask        <= 4'd0;
      manual_loop_enable <= 4'd0;
      manual_phase       <= 1'b0;
    end else if (acq_stop) begin
      manual_loop_enable <= live_loop_enable;
    end else if (manual_write) begin
      manual_mask        <= access_wdata[3:0];
      manual_loop_enable <= access_wdata[7:4];
      manual_phase       <= access_wdata[8];
    end else if (stop_capture) begin
      manual_mask        <= live_mask;
      manual_phase       <= live_phase;
    end
  end

  // Load the plain configuration registers
  logic [15:0] config_value [5];
  logic [4:0]  config_clock;

  localparam logic [7:0]  CONFIG_ADDRESS [5] = '{
    ADDRESS_LOOP_KP, ADDRESS_LOOP_KI, ADDRESS_SETTLE, ADDRESS_POWER_FLOOR, ADDRESS_CORR_THRESHOLD
  };
  localparam logic [15:0] CONFIG_RESET [5] = '{
    16'h4000, 16'h01D1, 16'h0080, 16'h0400, 16'h0089
  };

  for (genvar index = 0; index < 5; index++) begin : g_config
    mrc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (resetting || (write_strobe && access_address == CONFIG_ADDRESS[index])),
      .test_enable (scan_en),
      .gated_clk   (config_clock[index])
    );

    logic [15:0] value;

    always_ff @(posedge config_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= CONFIG_RESET[index];
      end else begin
        value <= access_wdata;
      end
    end

    assign config_value[index] = value;
  end

  assign loop_kp        = config_value[0];
  assign loop_ki        = config_value[1];
  assign settle         = config_value[2];
  assign power_floor    = config_value[3];
  assign corr_threshold = config_value[4];

  // Count drops after a clear in the same cycle
  logic drop_load;
  logic drop_clock;

  assign drop_clear = write_strobe && access_address == ADDRESS_DROP_COUNT;
  assign drop_load  = drop_clear || (drop_pulse && drop_count != 16'hFFFF);

  mrc_clock_gate u_drop_gate (
    .clk         (clk_core),
    .enable      (drop_load || resetting),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop_pulse};
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Load offsets and weights by write or on acquisition stop
  logic [3:0] offset_clock;
  logic [3:0] weight_i_clock;
  logic [3:0] weight_q_clock;
  logic       offset_writable;
  logic       weight_writable;

  assign offset_writable = write_strobe && !acq_enable;
  assign weight_writable = write_strobe && !acq_enable && !weight_auto;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic                   offset_write;
    logic                   weight_i_write;
    logic                   weight_q_write;
    logic [OFFSET_BITS-1:0] offset_value;
    logic [11:0]            weight_i_value;
    logic [11:0]            weight_q_value;

    assign offset_write   = offset_writable && access_address == 8'h10 + 8'(channel);
    assign weight_i_write = weight_writable && access_address == 8'h14 + 8'(channel);
    assign weight_q_write = weight_writable && access_address == 8'h18 + 8'(channel);

    mrc_clock_gate u_offset_gate (
      .clk         (clk_core),
      .enable      (resetting || acq_stop || offset_write),
      .test_enable (scan_en),
      .gated_clk   (offset_clock[channel])
    );

    mrc_clock_gate u_weight_i_gate (
      .clk         (clk_core),
      .enable      (resetting || acq_stop || weight_i_write),
      .test_enable (scan_en),
      .gated_clk   (weight_i_clock[channel])
    );

    mrc_clock_gate u_weight_q_gate (
      .clk         (clk_core),
      .enable      (resetting || acq_stop || weight_q_write),
      .test_enable (scan_en),
      .gated_clk   (weight_q_clock[channel])
    );

    always_ff @(posedge offset_clock[channel] or negedge rst_n) begin
      if (!rst_n) begin
        offset_value <= '0;
      end else if (acq_stop) begin
        offset_value <= live_offset[channel];
      end else begin
        offset_value <= access_wdata[OFFSET_BITS-1:0];
      end
    end

    assign offset[channel] = offset_value;

    always_ff @(posedge weight_i_clock[channel] or negedge rst_n) begin
      if (!rst_n) begin
        weight_i_value <= 12'h400;
      end else if (acq_stop) begin
        weight_i_value <= live_weight[channel][23:12];
      end else begin
        weight_i_value <= access_wdata[11:0];
      end
    end

    assign weight_i[channel] = weight_i_value;

    always_ff @(posedge weight_q_clock[channel] or negedge rst_n) begin
      if (!rst_n) begin
        weight_q_value <= 12'h000;
      end else if (acq_stop) begin
        weight_q_value <= live_weight[channel][11:0];
      end else begin
        weight_q_value <= access_wdata[11:0];
      end
    end

    assign weight_q[channel] = weight_q_value;
  end

  assign reg_offset0 = offset[0];
  assign reg_offset1 = offset[1];
  assign reg_offset2 = offset[2];
  assign reg_offset3 = offset[3];
  assign reg_weight0 = {weight_i[0], weight_q[0]};
  assign reg_weight1 = {weight_i[1], weight_q[1]};
  assign reg_weight2 = {weight_i[2], weight_q[2]};
  assign reg_weight3 = {weight_i[3], weight_q[3]};

  // Hold a fade until a write of 1 to its bit clears it
  // The set wins over a clear in the same cycle, so a fade that is still on
  // when software clears the flag is never lost.
  logic fade_clear;
  logic fade_seen;

  assign fade_clear = write_strobe && access_address == ADDRESS_STATUS && access_wdata[14];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fade_seen <= 1'b0;
    end else begin
      fade_seen <= status[13] || (fade_seen && !fade_clear);
    end
  end

  // Revision cells
  logic [15:0] revision;

  mrc_revision #(
    .BASE  (REVISION_BASE),
    .METAL (REVISION_METAL)
  ) u_revision (
    .revision (revision)
  );

  // Select the read value
  // MANUAL, OFFSET_k and WEIGHT_*_k read the live values, which equal the
  // registers whenever the registers drive the channels.
  always_comb begin
    case (access_address)
      ADDRESS_ID:             read_value = IDENTIFIER;
      ADDRESS_CONTROL:        read_value = {14'd0, weight_auto, acq_enable};
      ADDRESS_STATUS:         read_value = {status[15], fade_seen, status[13:0]};
      ADDRESS_MANUAL:         read_value = {7'd0, live_phase, live_loop_enable, live_mask};
      ADDRESS_LOOP_KP:        read_value = loop_kp;
      ADDRESS_LOOP_KI:        read_value = loop_ki;
      ADDRESS_SETTLE:         read_value = settle;
      ADDRESS_POWER_FLOOR:    read_value = power_floor;
      ADDRESS_CORR_THRESHOLD: read_value = corr_threshold;
      ADDRESS_DROP_COUNT:     read_value = drop_count;
      ADDRESS_LAGS:           read_value = 16'(LAGS);
      ADDRESS_REVISION:       read_value = revision;
      8'h10:                  read_value = 16'(live_offset[0]);
      8'h11:                  read_value = 16'(live_offset[1]);
      8'h12:                  read_value = 16'(live_offset[2]);
      8'h13:                  read_value = 16'(live_offset[3]);
      8'h14:                  read_value = {4'd0, live_weight[0][23:12]};
      8'h15:                  read_value = {4'd0, live_weight[1][23:12]};
      8'h16:                  read_value = {4'd0, live_weight[2][23:12]};
      8'h17:                  read_value = {4'd0, live_weight[3][23:12]};
      8'h18:                  read_value = {4'd0, live_weight[0][11:0]};
      8'h19:                  read_value = {4'd0, live_weight[1][11:0]};
      8'h1A:                  read_value = {4'd0, live_weight[2][11:0]};
      8'h1B:                  read_value = {4'd0, live_weight[3][11:0]};
      default:                read_value = 16'd0;
    endcase
  end

  // Register the read data until the next access
  logic read_clock;

  mrc_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (access_valid || resetting),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= 16'd0;
    end else begin
      access_rdata <= read_value;
    end
  end

endmodule
