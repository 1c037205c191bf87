// Sequential saturating divider

module mrc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        short_quotient,
  input  logic [49:0] numerator,
  input  logic [62:0] denominator,
  output logic        busy,
  output logic [31:0] quotient
);

  logic [62:0] remainder;
  logic [62:0] divisor;
  logic [31:0] pending_bits;
  logic [5:0]  count;
  logic        overflow_test;
  logic        short_mode;
  logic [63:0] trial_operand;
  logic [62:0] difference;
  logic        borrow;
  logic        fits;

  // One subtractor serves the overflow test and every quotient bit. Its top
  // bit works as the borrow because the operand stays below twice the divisor
  // in the quotient steps and below 2^39 in the overflow test.
  assign trial_operand         = overflow_test ? {1'b0, remainder} : {remainder, pending_bits[31]};
  assign {borrow, difference}  = trial_operand - {1'b0, divisor};
  assign fits                  = !borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder     <= '0;
      divisor       <= '0;
      pending_bits  <= '0;
      count         <= '0;
      overflow_test <= 1'b0;
      short_mode    <= 1'b0;
      busy          <= 1'b0;
      quotient      <= '0;
    end else if (start) begin
      // Load the bits above the quotient field; the rest shift in one a cycle
      if (short_quotient) begin
        remainder    <= {24'd0, numerator[49:11]};
        pending_bits <= {numerator[10:0], 21'd0};
        count        <= 6'd11;
      end else begin
        remainder    <= {45'd0, numerator[49:32]};
        pending_bits <= numerator[31:0];
        count        <= 6'd32;
      end
      divisor       <= denominator;
      short_mode    <= short_quotient;
      overflow_test <= 1'b1;
      busy          <= 1'b1;
      quotient      <= '0;
    end else if (busy) begin
      if (overflow_test) begin
        overflow_test <= 1'b0;
        // Saturate when the quotient would not fit its field
        if (fits) begin
          quotient <= short_mode ? 32'd2047 : 32'hFFFF_FFFF;
          busy     <= 1'b0;
        end
      end else begin
        remainder    <= fits ? difference : trial_operand[62:0];
        pending_bits <= {pending_bits[30:0], 1'b0};
        quotient     <= {quotient[30:0], fits};
        count        <= count - 6'd1;
        busy         <= (count != 6'd1);
      end
    end
  end

endmodule
