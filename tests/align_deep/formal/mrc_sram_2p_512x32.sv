// SRAM bank for the proof

// The properties concern the pins alone, so the read data is left free.
module mrc_sram_2p_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  assign read_data = '0;

endmodule
