// Carrier NCO

module mrc_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] control,
  output logic [31:0]        phase
);

  logic        in_range;
  logic [31:0] frequency;

  // Scale the control word by 2^8 with saturation
  assign in_range = (control[31:23] == 9'h000) || (control[31:23] == 9'h1FF);

  always_comb begin
    if (in_range) begin
      frequency = {control[23:0], 8'd0};
    end else if (control[31]) begin
      frequency = 32'h8000_0000;
    end else begin
      frequency = 32'h7FFF_FFFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency;
    end
  end

endmodule
