// Revision register bits

// One bit. Synthesis keeps this module, so that each bit is a tie cell of
// its own that the read path can't fold, and a change of metal and via
// alone can move the bit onto the opposite tie cell placed beside it.
module mrc_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule

module mrc_revision #(
  parameter logic [7:0] BASE  = 8'h20,
  parameter logic [7:0] METAL = 8'h00
) (
  output logic [15:0] revision
);

  localparam logic [15:0] VALUE = {BASE, METAL};

  for (genvar k = 0; k < 16; k++) begin : g_bit
    mrc_revision_bit #(
      .VALUE (VALUE[k])
    ) u_bit (
      .value (revision[k])
    );
  end

endmodule
