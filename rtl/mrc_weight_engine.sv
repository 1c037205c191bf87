// Combining weight engine

module mrc_weight_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][31:0] window_stat,
  input  logic [3:0]       mask,
  input  logic [15:0]      power_floor,
  output logic [1:0]       stat_sel,
  output logic             update,
  output logic             no_channel,
  output logic             fade,
  output logic [3:0][23:0] weight,
  output logic [3:0]       above_floor,
  output logic [3:0][31:0] power
);

  localparam logic [13:0] PERIOD_LAST = 14'd13699;
  localparam logic [31:0] NOISE_SCALE = 32'd13107;
  localparam logic [11:0] UNITY_I     = 12'd1024;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    NOISE,
    GAIN_LOAD,
    GAIN_ORDER,
    GAIN_DIVIDE,
    GAIN_WAIT,
    WEIGHT_LOAD,
    WEIGHT_PRODUCT,
    WEIGHT_WAIT_I,
    WEIGHT_WAIT_Q,
    FINISHED
  } phase_t;

  logic [13:0]       period_count;
  logic              launch;
  logic              running;
  logic [9:0]        step;
  logic [2:0]        capture_clk;
  logic              datapath_clk;
  logic [3:0]        in_mask;
  logic [3:0]        active;
  logic [3:0][31:0]  error_i;
  logic [3:0][31:0]  error_q;
  phase_t            phase;
  logic              weighting;
  logic [1:0]        channel;
  logic [3:0]        sub_step;
  logic [31:0]       operand_a;
  logic [31:0]       operand_b;
  logic [63:0]       product;
  logic [63:0]       scratch;
  logic              scratch_carry;
  logic [30:0]       noise;
  logic [31:0]       gain;
  logic [31:0]       magnitude_i;
  logic [31:0]       magnitude_q;
  logic [35:0]       raw_noise;
  logic [30:0]       floored_noise;
  logic              divide_start;
  logic              divide_short;
  logic [49:0]       numerator;
  logic [62:0]       denominator;
  logic              divider_busy;
  logic [31:0]       quotient;
  logic [11:0]       quotient_field;
  logic              last_channel;
  logic [3:0]        write_i;
  logic [3:0]        write_q;
  logic [3:0]        weight_i_clk;
  logic [3:0]        weight_q_clk;
  logic [11:0]       weight_i_value;
  logic [11:0]       weight_q_value;

  // Count the 13,700-cycle update period; launch is the cycle before c
  assign launch = (period_count == PERIOD_LAST);

  // Start the count at 1,410 so that the first update begins at cycle
  // 12,290, where its reads meet a block end of the partitions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 14'd1410;
    end else begin
      period_count <= launch ? 14'd0 : period_count + 14'd1;
    end
  end

  // Count cycles from c
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (launch) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      step <= step + 10'd1;
      if (step == 10'd1023) begin
        running <= 1'b0;
      end
    end
  end

  assign update = running && (step == 10'd1023);

  // Select power, error I and error Q at c, c + 1, c + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sel <= 2'd3;
    end else if (launch) begin
      stat_sel <= 2'd0;
    end else if (running && (step == 10'd0)) begin
      stat_sel <= 2'd1;
    end else if (running && (step == 10'd1)) begin
      stat_sel <= 2'd2;
    end else begin
      stat_sel <= 2'd3;
    end
  end

  // Report the outcome of each update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fade <= 1'b0;
    end else if (update) begin
      fade <= no_channel;
    end
  end

  // Capture P, CI and CQ at c + 3, c + 4 and c + 5. Every gate here also
  // opens during reset, so that its registers take the reset values even
  // where the reset starts low and gives no edge.
  for (genvar g = 0; g < 3; g++) begin : g_capture_gate
    mrc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((running && (step == 10'(3 + g))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[g])
    );
  end

  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      power       <= '0;
      above_floor <= '0;
      in_mask     <= '0;
    end else begin
      power   <= window_stat;
      in_mask <= mask;
      for (int k = 0; k < 4; k++) begin
        above_floor[k] <= ($signed(window_stat[k]) >= $signed({4'd0, power_floor, 12'd0}));
      end
    end
  end

  always_ff @(posedge capture_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
    end else begin
      error_i <= window_stat;
    end
  end

  always_ff @(posedge capture_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= window_stat;
    end
  end

  assign active = in_mask & above_floor;

  // Run the datapath only during the update
  mrc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  mrc_multiplier u_multiplier (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

  // Magnitudes of the selected channel's error sums
  assign magnitude_i = error_i[channel][31] ? -error_i[channel] : error_i[channel];
  assign magnitude_q = error_q[channel][31] ? -error_q[channel] : error_q[channel];

  // Noise n = P - ((t x 13107) >> 12), floored at 64, with P held in scratch
  assign raw_noise     = scratch[35:0] - {2'b00, product[45:12]};
  assign floored_noise = ($signed(raw_noise) < 36'sd64) ? 31'd64 : raw_noise[30:0];

  // Share the divider between gains and weights
  assign divide_start = (phase == GAIN_DIVIDE)
                      || ((phase == WEIGHT_PRODUCT) && (sub_step == 4'd3))
                      || ((phase == WEIGHT_WAIT_I) && !divider_busy);
  assign divide_short = (phase != GAIN_DIVIDE);

  always_comb begin
    if (phase == GAIN_DIVIDE) begin
      numerator   = {10'd0, operand_a + operand_b, 8'd0};
      denominator = {32'd0, noise};
    end else if (phase == WEIGHT_WAIT_I) begin
      numerator   = {magnitude_q, 18'd0};
      denominator = product[62:0];
    end else begin
      numerator   = {magnitude_i, 18'd0};
      denominator = product[62:0];
    end
  end

  mrc_divider u_divider (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start          (divide_start),
    .short_quotient (divide_short),
    .numerator      (numerator),
    .denominator    (denominator),
    .busy           (divider_busy),
    .quotient       (quotient)
  );

  assign quotient_field = quotient[11:0];
  assign last_channel   = (channel == 2'd3);

  // Sequence the arithmetic: gains of the active channels, then weights
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      weighting     <= 1'b0;
      channel       <= '0;
      sub_step      <= '0;
      operand_a     <= '0;
      operand_b     <= '0;
      scratch       <= '0;
      scratch_carry <= 1'b0;
      noise         <= '0;
      gain          <= '0;
      no_channel    <= 1'b0;
    end else if (step == 10'd5) begin
      phase     <= SELECT;
      weighting <= 1'b0;
      channel   <= '0;
      gain      <= '0;
    end else begin
      case (phase)
        SELECT: begin
          sub_step <= '0;
          if (weighting && (gain == 32'd0)) begin
            no_channel <= 1'b1;
            phase      <= FINISHED;
          end else if (active[channel]) begin
            phase <= NOISE;
          end else begin
            channel <= channel + 2'd1;
            if (last_channel && weighting) begin
              no_channel <= 1'b0;
              phase      <= FINISHED;
            end else if (last_channel) begin
              weighting <= 1'b1;
            end
          end
        end

        // The squares come out four cycles after their operands
        NOISE: begin
          sub_step <= sub_step + 4'd1;
          case (sub_step)
            4'd0: begin
              operand_a <= magnitude_i;
              operand_b <= magnitude_i;
            end
            4'd1: begin
              operand_a <= magnitude_q;
              operand_b <= magnitude_q;
            end
            4'd4: begin
              scratch <= product;
            end
            4'd5: begin
              {scratch_carry, scratch[31:0]} <= {1'b0, scratch[31:0]} + {1'b0, product[31:0]};
            end
            4'd6: begin
              operand_a <= scratch[63:32] + product[63:32] + {31'd0, scratch_carry};
              operand_b <= NOISE_SCALE;
              scratch   <= {{32{power[channel][31]}}, power[channel]};
            end
            4'd10: begin
              noise <= floored_noise;
              phase <= weighting ? WEIGHT_LOAD : GAIN_LOAD;
            end
            default: begin
            end
          endcase
        end

        // The multiplier is idle here, so its operands hold the magnitude terms
        GAIN_LOAD: begin
          operand_a <= magnitude_i;
          operand_b <= magnitude_q;
          phase     <= GAIN_ORDER;
        end

        GAIN_ORDER: begin
          operand_a <= (operand_a >= operand_b) ? operand_a : operand_b;
          operand_b <= (operand_a >= operand_b) ? {1'b0, operand_b[31:1]} : {1'b0, operand_a[31:1]};
          phase     <= GAIN_DIVIDE;
        end

        GAIN_DIVIDE: begin
          phase <= GAIN_WAIT;
        end

        GAIN_WAIT: begin
          if (!divider_busy) begin
            if (quotient > gain) begin
              gain <= quotient;
            end
            channel <= channel + 2'd1;
            phase   <= SELECT;
            if (last_channel) begin
              weighting <= 1'b1;
            end
          end
        end

        WEIGHT_LOAD: begin
          operand_a <= {1'b0, noise};
          operand_b <= gain;
          sub_step  <= '0;
          phase     <= WEIGHT_PRODUCT;
        end

        WEIGHT_PRODUCT: begin
          sub_step <= sub_step + 4'd1;
          if (sub_step == 4'd3) begin
            phase <= WEIGHT_WAIT_I;
          end
        end

        WEIGHT_WAIT_I: begin
          if (!divider_busy) begin
            phase <= WEIGHT_WAIT_Q;
          end
        end

        WEIGHT_WAIT_Q: begin
          if (!divider_busy) begin
            channel <= channel + 2'd1;
            phase   <= SELECT;
            if (last_channel) begin
              no_channel <= 1'b0;
              phase      <= FINISHED;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Write each weight half when its value is known
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_i[k] = (channel == 2'(k))
                && (((phase == SELECT) && weighting && (gain != 32'd0) && !active[k])
                 || ((phase == WEIGHT_WAIT_I) && !divider_busy));
      write_q[k] = (channel == 2'(k))
                && (((phase == SELECT) && weighting && (gain != 32'd0) && !active[k])
                 || ((phase == WEIGHT_WAIT_Q) && !divider_busy));
    end
  end

  // An inactive channel in the mask gets 0 and one outside it unity
  always_comb begin
    if (phase == SELECT) begin
      weight_i_value = in_mask[channel] ? 12'd0 : UNITY_I;
      weight_q_value = 12'd0;
    end else begin
      weight_i_value = error_i[channel][31] ? -quotient_field : quotient_field;
      weight_q_value = error_q[channel][31] ? quotient_field : -quotient_field;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_weight
    logic [11:0] weight_i;
    logic [11:0] weight_q;

    mrc_clock_gate u_gate_i (
      .clk         (datapath_clk),
      .enable      (write_i[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_i_clk[k])
    );

    mrc_clock_gate u_gate_q (
      .clk         (datapath_clk),
      .enable      (write_q[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_q_clk[k])
    );

    always_ff @(posedge weight_i_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        weight_i <= UNITY_I;
      end else begin
        weight_i <= weight_i_value;
      end
    end

    always_ff @(posedge weight_q_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        weight_q <= '0;
      end else begin
        weight_q <= weight_q_value;
      end
    end

    assign weight[k] = {weight_i, weight_q};
  end

  // Check that the arithmetic ends before the load
  finished_before_load: assert property (@(posedge clk) update |-> (phase == FINISHED));

endmodule
