// Sign correlator bank

module mrc_correlator #(
  parameter int LAGS = 24,
  parameter int OFFSET_BITS = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   cancel,
  input  logic [1:0]             channel,
  input  logic [3:0][23:0]       sample,
  input  logic [3:0]             sample_valid,
  input  logic [15:0]            threshold,
  output logic                   active,
  output logic [OFFSET_BITS-1:0] sweep_offset,
  output logic                   done,
  output logic                   found,
  output logic [OFFSET_BITS-1:0] best_offset
);

  localparam logic [OFFSET_BITS-1:0] OFFSET_MAX   = '1;
  localparam logic [OFFSET_BITS:0]   FIRST_OFFSET = (OFFSET_BITS+1)'(LAGS - 1);
  localparam logic [OFFSET_BITS:0]   OFFSET_STEP  = (OFFSET_BITS+1)'(LAGS);
  localparam logic [8:0]             SCAN_END     = 9'(LAGS);

  logic                   bank_clk;
  logic                   control_clk;
  logic [1:0]             channel_select;
  logic [8:0]             step_cycle;
  logic                   tail;
  logic                   have_previous;
  logic                   first_compare;
  logic [OFFSET_BITS:0]   unsaturated_offset;
  logic [OFFSET_BITS-1:0] scan_offset;
  logic [9:0]             best_metric;
  logic                   scanning;
  logic                   step_end;
  logic                   restart;
  logic                   fold;
  logic                   first_fold;
  logic                   shift;
  logic [2:0]             channel_signs;
  logic [2:0]             reference_line [LAGS];
  logic [9:0]             metric [LAGS + 1];

  // Open the gate during reset too, so that the bank takes its reset values
  // even where the reset starts low and gives no edge
  mrc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Clock the sequencer and the best metric only in a sweep and at its start
  mrc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active || start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Sequence the steps of a sweep
  assign step_end     = (step_cycle == 9'd319);
  assign done         = active && tail && (step_cycle == 9'd63);
  assign sweep_offset = unsaturated_offset[OFFSET_BITS] ? OFFSET_MAX : unsaturated_offset[OFFSET_BITS-1:0];
  assign scanning     = active && have_previous && (step_cycle >= 9'd1) && (step_cycle <= SCAN_END);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      channel_select     <= '0;
      step_cycle         <= '0;
      tail               <= 1'b0;
      have_previous      <= 1'b0;
      unsaturated_offset <= '0;
      scan_offset        <= '0;
    end else if (cancel) begin
      active <= 1'b0;
    end else if (start) begin
      active             <= 1'b1;
      channel_select     <= channel;
      step_cycle         <= '0;
      tail               <= 1'b0;
      have_previous      <= 1'b0;
      unsaturated_offset <= FIRST_OFFSET;
    end else if (active) begin
      step_cycle <= step_end ? 9'd0 : step_cycle + 9'd1;
      if (done) begin
        active <= 1'b0;
      end
      if (step_end) begin
        have_previous <= 1'b1;
        scan_offset   <= sweep_offset;
        if (unsaturated_offset >= {1'b0, OFFSET_MAX}) begin
          tail <= 1'b1;
        end else begin
          unsaturated_offset <= unsaturated_offset + OFFSET_STEP;
        end
      end
      if (scanning) begin
        scan_offset <= scan_offset - 1'b1;
      end
    end
  end

  // Keep the first largest metric in lag-then-step order
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_compare <= 1'b0;
      best_metric   <= '0;
      best_offset   <= '0;
    end else if (start) begin
      first_compare <= 1'b1;
    end else if (scanning) begin
      first_compare <= 1'b0;
      if (first_compare || (metric[0] > best_metric)) begin
        best_metric <= metric[0];
        best_offset <= scan_offset;
      end
    end
  end

  assign found = ({6'd0, best_metric} >= threshold);

  // Decode the lag controls from the step cycle
  assign restart    = (step_cycle[5:0] == 6'd0);
  assign fold       = (step_cycle == 9'd0) || (step_cycle == 9'd128) || (step_cycle == 9'd192) || (step_cycle == 9'd256);
  assign first_fold = (step_cycle == 9'd128);
  assign shift      = (step_cycle >= 9'd1) && (step_cycle <= SCAN_END);

  // Delay channel 0's signs by one cycle per lag
  assign channel_signs     = {sample_valid[channel_select], sample[channel_select][23], sample[channel_select][11]};
  assign reference_line[0] = {sample_valid[0], sample[0][23], sample[0][11]};

  for (genvar j = 1; j < LAGS; j++) begin : g_line
    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_line[j] <= '0;
      end else begin
        reference_line[j] <= reference_line[j - 1];
      end
    end
  end

  // Instantiate the lags; the last one shifts in zero
  assign metric[LAGS] = '0;

  for (genvar j = 0; j < LAGS; j++) begin : g_lag
    mrc_correlator_lag u_lag (
      .clk             (bank_clk),
      .rst_n           (rst_n),
      .reference_signs (reference_line[j]),
      .channel_signs   (channel_signs),
      .restart         (restart),
      .fold            (fold),
      .first_fold      (first_fold),
      .shift           (shift),
      .metric_in       (metric[j + 1]),
      .metric          (metric[j])
    );
  end

  // Check that a sweep ends in its tail at the last offset
  ends_saturated: assert property (@(posedge clk) done |-> (tail && (sweep_offset == OFFSET_MAX)));

endmodule
