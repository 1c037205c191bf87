// ADC input register

module mrc_input_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  input  logic        adc_valid,
  output logic [15:0] sample
);

  localparam logic [15:0] INVALID_SAMPLE = 16'h8000;

  logic [7:0] stored_i;

  // I = -128 marks an invalid sample, so a valid -128 moves to -127.
  assign stored_i = (adc_i == 8'h80) ? 8'h81 : adc_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= INVALID_SAMPLE;
    end else if (adc_valid) begin
      sample <= {stored_i, adc_q};
    end else begin
      sample <= INVALID_SAMPLE;
    end
  end

endmodule
