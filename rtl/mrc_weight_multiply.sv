// Combining weight multiply

module mrc_weight_multiply (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] rotated_i,
  input  logic signed [11:0] rotated_q,
  input  logic               rotated_valid,
  input  logic [23:0]        weight,
  output logic [23:0]        wsample,
  output logic               wsample_valid
);

  localparam logic signed [24:0] HALF = 25'sd512;

  logic               weight_clk;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;
  logic signed [23:0] i_by_i;
  logic signed [23:0] q_by_q;
  logic signed [23:0] i_by_q;
  logic signed [23:0] q_by_i;
  logic               product_valid;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;

  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7FF;
    end else if (value < -15'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // Clock the weight register only when the weight port moves
  mrc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((weight != {weight_i, weight_q}) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  // Weight port register
  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_i <= weight[23:12];
      weight_q <= weight[11:0];
    end
  end

  // Complex multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_by_i <= '0;
      q_by_q <= '0;
      i_by_q <= '0;
      q_by_i <= '0;
      product_valid <= 1'b0;
    end else begin
      i_by_i <= rotated_i * weight_i;
      q_by_q <= rotated_q * weight_q;
      i_by_q <= rotated_i * weight_q;
      q_by_i <= rotated_q * weight_i;
      product_valid <= rotated_valid;
    end
  end

  // Sum, round and saturate to Q2.10
  assign sum_i = 15'((25'(i_by_i) - 25'(q_by_q) + HALF) >>> 10);
  assign sum_q = 15'((25'(i_by_q) + 25'(q_by_i) + HALF) >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wsample <= '0;
      wsample_valid <= 1'b0;
    end else begin
      wsample <= {saturate(sum_i), saturate(sum_q)};
      wsample_valid <= product_valid;
    end
  end

endmodule
