// Channel partition of the deep-alignment derivative

module mrc_channel_deep (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  input  logic        adc_valid,
  output logic [23:0] wsample,
  output logic        wsample_valid,
  output logic [31:0] stat,
  input  logic [23:0] weight,
  input  logic [1:0]  decision,
  input  logic        decision_valid,
  input  logic [10:0] delay_offset,
  input  logic [1:0]  stat_sel,
  input  logic [15:0] loop_kp,
  input  logic [15:0] loop_ki,
  input  logic        loop_enable
);

  logic [15:0]        sample;
  logic [7:0]         aligned_i;
  logic [7:0]         aligned_q;
  logic               aligned_valid;
  logic signed [31:0] control;
  logic [31:0]        phase;
  logic signed [10:0] sine;
  logic signed [10:0] cosine;
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;
  logic               rotated_valid;
  logic signed [12:0] error;
  logic               symbol;
  logic [11:0]        paired_i;
  logic [11:0]        paired_q;
  logic [1:0]         paired_decision;

  // The chains are stitched in layout, and test_mode has no use inside
  // the partition because its resets come from the top.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  logic       unused_test_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign unused_test_mode = test_mode;
  assign scan_out = 4'd0;

  mrc_input_register u_input_register (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_valid (adc_valid),
    .sample    (sample)
  );

  mrc_align_buffer_deep u_align_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample        (sample),
    .delay_offset  (delay_offset),
    .aligned_i     (aligned_i),
    .aligned_q     (aligned_q),
    .aligned_valid (aligned_valid)
  );

  mrc_nco u_nco (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .control (control),
    .phase   (phase)
  );

  mrc_sincos_table u_sincos_table (
    .clk    (clk_core),
    .rst_n  (rst_n),
    .phase  (phase[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

  mrc_rotator u_rotator (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .aligned_i     (aligned_i),
    .aligned_q     (aligned_q),
    .aligned_valid (aligned_valid),
    .sine          (sine),
    .cosine        (cosine),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .rotated_valid (rotated_valid)
  );

  mrc_weight_multiply u_weight_multiply (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .rotated_valid (rotated_valid),
    .weight        (weight),
    .wsample       (wsample),
    .wsample_valid (wsample_valid)
  );

  mrc_phase_detector u_phase_detector (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .rotated_valid   (rotated_valid),
    .decision        (decision),
    .decision_valid  (decision_valid),
    .loop_enable     (loop_enable),
    .error           (error),
    .symbol          (symbol),
    .paired_i        (paired_i),
    .paired_q        (paired_q),
    .paired_decision (paired_decision)
  );

  mrc_loop_filter u_loop_filter (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .error   (error),
    .loop_kp (loop_kp),
    .loop_ki (loop_ki),
    .control (control)
  );

  mrc_accumulators u_accumulators (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .symbol   (symbol),
    .paired_i (paired_i),
    .paired_q (paired_q),
    .decision (paired_decision),
    .stat_sel (stat_sel),
    .stat     (stat)
  );

  // An isolated error in register 2 leaves u in register 4 alone for one
  // cycle, moves it in the next and changes the phase step of register 5
  // one cycle later. The escapes to zero keep a reset inside the window
  // from failing the checks.
  loop_latency_hold: assert property (@(posedge clk_core)
    ($past(symbol, 2) && ($past(error) != 13'sd0) && ($past(error, 2) == 13'sd0) && ($past(error, 3) == 13'sd0)
      && ($past(loop_kp, 2) >= 16'd1024) && ($past(control) < 32'sd4194304) && ($past(control) > -32'sd4194304))
    |-> (control == $past(control)) || (control == 32'sd0));

  loop_latency_move: assert property (@(posedge clk_core)
    ($past(symbol, 3) && ($past(error, 2) != 13'sd0) && ($past(error, 3) == 13'sd0) && ($past(error, 4) == 13'sd0)
      && ($past(loop_kp, 3) >= 16'd1024) && ($past(control, 2) < 32'sd4194304) && ($past(control, 2) > -32'sd4194304))
    |-> (control != $past(control)) || (control == 32'sd0));

  loop_latency_step: assert property (@(posedge clk_core)
    ($past(symbol, 4) && ($past(error, 3) != 13'sd0) && ($past(error, 4) == 13'sd0) && ($past(error, 5) == 13'sd0)
      && ($past(loop_kp, 4) >= 16'd1024) && ($past(control, 3) < 32'sd4194304) && ($past(control, 3) > -32'sd4194304))
    |-> ((phase - $past(phase)) != ($past(phase) - $past(phase, 2))) || (phase == 32'd0));

endmodule
