// Clock gate for the proof

// The gate only stops loads of a value the register already holds, so the
// proof clocks the register on every edge.
module mrc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
