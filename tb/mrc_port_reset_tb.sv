// Register port reset testbench

`timescale 1ns/1ps

module mrc_port_reset_tb;

`include "mrc_port_reset.svh"

  mrc_top dut (.*);

endmodule
