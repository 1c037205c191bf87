// Acquisition testbench of the deep-alignment derivative

`timescale 1ps/1ps

module mrc_acquisition_deep_tb;

  localparam string PRODUCT = "mrc_top_deep";
  localparam int    RANGE = 2048;
  localparam int    THRESHOLD_DELAY [4] = '{0, 1200, 1400, 1600};
  localparam int    FAR_DELAY [4] = '{0, 100, 200, 2400};
  localparam int    SPREAD_DELAY [4] = '{1400, 600, 2800, 1400};

  `include "mrc_acquisition_body.svh"

  mrc_top_deep dut (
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
