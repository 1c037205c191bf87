// Register port reset testbench of the derivative

`timescale 1ns/1ps

module mrc_port_reset_deep_tb;

`include "mrc_port_reset.svh"

  mrc_top_deep dut (.*);

endmodule
