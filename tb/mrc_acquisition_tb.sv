// Acquisition testbench

`timescale 1ps/1ps

module mrc_acquisition_tb;

  localparam string PRODUCT = "mrc_top";
  localparam int    RANGE = 1024;
  localparam int    THRESHOLD_DELAY [4] = '{0, 600, 700, 800};
  localparam int    FAR_DELAY [4] = '{0, 100, 200, 1200};
  localparam int    SPREAD_DELAY [4] = '{700, 300, 1400, 700};

  `include "mrc_acquisition_body.svh"

  mrc_top dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_dec_n  (rst_dec_n),
    .rst_reg_n  (rst_reg_n),
    .adc0_i     (adc_i[0]),
    .adc0_q     (adc_q[0]),
    .adc0_valid (adc_valid[0]),
    .adc1_i     (adc_i[1]),
    .adc1_q     (adc_q[1]),
    .adc1_valid (adc_valid[1]),
    .adc2_i     (adc_i[2]),
    .adc2_q     (adc_q[2]),
    .adc2_valid (adc_valid[2]),
    .adc3_i     (adc_i[3]),
    .adc3_q     (adc_q[3]),
    .adc3_valid (adc_valid[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

endmodule
