// Carrier loop filter

module mrc_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [12:0] error,
  input  logic [15:0]        loop_kp,
  input  logic [15:0]        loop_ki,
  output logic signed [31:0] control
);

  localparam logic signed [31:0] MAXIMUM = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] MINIMUM = 32'sh8000_0000;

  logic               gain_clk;
  logic               filter_clk;
  logic [1:0]         error_history;
  logic [15:0]        kp;
  logic [15:0]        ki;
  logic signed [18:0] proportional_product;
  logic signed [18:0] integral_product;
  logic signed [18:0] proportional;
  logic signed [18:0] integral;
  logic signed [20:0] proportional_step;
  logic signed [31:0] accumulator;
  logic signed [32:0] integrated;
  logic               integrated_high;
  logic               integrated_low;
  logic signed [31:0] accumulator_next;
  logic signed [31:0] control_next;

  function automatic logic signed [31:0] saturate(input logic signed [33:0] value);
    if (value > 34'(MAXIMUM)) begin
      return MAXIMUM;
    end else if (value < 34'(MINIMUM)) begin
      return MINIMUM;
    end else begin
      return value[31:0];
    end
  endfunction

  // Clock the gain registers only when a gain port moves
  mrc_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      ((loop_kp != kp) || (loop_ki != ki) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  // Gain port registers
  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= '0;
      ki <= '0;
    end else begin
      kp <= loop_kp;
      ki <= loop_ki;
    end
  end

  // A nonzero error moves the products one edge later, the integrator and
  // control two edges later and control once more on the third, so the
  // filter's clock runs until the error has been zero for three cycles.
  // That is the case while the loop is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_history <= '0;
    end else begin
      error_history <= {error_history[0], (error != 13'sd0)};
    end
  end

  mrc_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      ((error != 13'sd0) || (error_history != 2'b00) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Scale the error
  assign proportional_product = 19'(($signed({1'b0, kp}) * 30'(error)) >>> 10);
  assign integral_product = 19'(($signed({1'b0, ki}) * 30'(error)) >>> 10);

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integral <= '0;
    end else begin
      proportional <= proportional_product;
      integral <= integral_product;
    end
  end

  // Scale the proportional path by 4, so that its gain field reaches the
  // widest loop that the loop latency holds
  assign proportional_step = 21'(proportional) <<< 2;

  // Integrate and add the proportional path
  assign integrated = 33'(accumulator) + 33'(integral);
  assign integrated_high = (integrated > 33'(MAXIMUM));
  assign integrated_low = (integrated < 33'(MINIMUM));
  assign accumulator_next = saturate(34'(integrated));

  // Both saturation cases are resolved beside the full sum, so the two
  // additions are not chained in one cycle.
  always_comb begin
    if (integrated_high) begin
      control_next = saturate(34'(MAXIMUM) + 34'(proportional_step));
    end else if (integrated_low) begin
      control_next = saturate(34'(MINIMUM) + 34'(proportional_step));
    end else begin
      control_next = saturate(34'(accumulator) + 34'(integral) + 34'(proportional_step));
    end
  end

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      control <= '0;
    end else begin
      accumulator <= accumulator_next;
      control <= control_next;
    end
  end

endmodule
