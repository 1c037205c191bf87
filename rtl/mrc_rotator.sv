// Carrier phase rotator

module mrc_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  aligned_i,
  input  logic signed [7:0]  aligned_q,
  input  logic               aligned_valid,
  input  logic signed [10:0] sine,
  input  logic signed [10:0] cosine,
  output logic signed [11:0] rotated_i,
  output logic signed [11:0] rotated_q,
  output logic               rotated_valid
);

  localparam logic signed [19:0] HALF = 20'sd64;

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic               sample_valid;
  logic signed [18:0] i_cosine;
  logic signed [18:0] q_sine;
  logic signed [18:0] q_cosine;
  logic signed [18:0] i_sine;
  logic               product_valid;
  logic signed [11:0] sum_i;
  logic signed [11:0] sum_q;

  // Wait for the table lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_i <= aligned_i;
      sample_q <= aligned_q;
      sample_valid <= aligned_valid;
    end
  end

  // Multiply by cosine and sine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cosine <= '0;
      q_sine <= '0;
      q_cosine <= '0;
      i_sine <= '0;
      product_valid <= 1'b0;
    end else begin
      i_cosine <= sample_i * cosine;
      q_sine <= sample_q * sine;
      q_cosine <= sample_q * cosine;
      i_sine <= sample_i * sine;
      product_valid <= sample_valid;
    end
  end

  // Sum and round to Q2.10
  assign sum_i = 12'((20'(i_cosine) + 20'(q_sine) + HALF) >>> 7);
  assign sum_q = 12'((20'(q_cosine) - 20'(i_sine) + HALF) >>> 7);

  // The magnitude of a rotated ADC sample stays below 1.5, so the
  // result needs no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
      rotated_valid <= 1'b0;
    end else begin
      rotated_i <= sum_i;
      rotated_q <= sum_q;
      rotated_valid <= product_valid;
    end
  end

endmodule
