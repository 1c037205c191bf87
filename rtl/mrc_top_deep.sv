// Combiner top of the deep-alignment derivative

module mrc_top_deep #(
  parameter int CORRELATOR_LAGS = 16,
  parameter logic [7:0] REVISION_BASE  = 8'h30,
  parameter logic [7:0] REVISION_METAL = 8'h00
) (
  input  logic        clk_core,
  input  logic        clk_dec,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_dec_n,
  input  logic        rst_reg_n,
  input  logic [7:0]  adc0_i,
  input  logic [7:0]  adc0_q,
  input  logic        adc0_valid,
  input  logic [7:0]  adc1_i,
  input  logic [7:0]  adc1_q,
  input  logic        adc1_valid,
  input  logic [7:0]  adc2_i,
  input  logic [7:0]  adc2_q,
  input  logic        adc2_valid,
  input  logic [7:0]  adc3_i,
  input  logic [7:0]  adc3_q,
  input  logic        adc3_valid,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  localparam int OFFSET_BITS = 11;
  localparam logic [23:0] UNITY = {12'd1024, 12'd0};

  logic             rst_n;
  logic             rst_dec_sync_n;
  logic             rst_reg_sync_n;

  logic [3:0][7:0]  adc_i;
  logic [3:0][7:0]  adc_q;
  logic [3:0]       adc_valid;
  logic [3:0][23:0] wsample;
  logic [3:0]       wsample_valid;
  logic [3:0][31:0] stat;

  logic [3:0][23:0] weight_port;
  logic [3:0][23:0] weight_next;
  logic [3:0][10:0] offset_port;
  logic [3:0][10:0] offset_next;
  logic [3:0]       loop_port;
  logic [3:0]       loop_next;
  logic [15:0]      loop_kp_port;
  logic [15:0]      loop_ki_port;
  logic [3:0]       offset_clk;
  logic [3:0]       weight_clk;
  logic             gain_clk;
  logic [1:0]       decision;
  logic             decision_valid;
  logic [1:0]       stat_sel;

  logic [3:0][23:0] sample;
  logic [3:0]       sample_valid;
  logic [3:0][31:0] window_stat;
  logic             parity;
  logic [3:0]       mask;
  logic             symbol_phase;
  logic             write_valid;
  logic [31:0]      write_data;
  logic             drop_pulse;

  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [15:0]      access_wdata;
  logic [15:0]      access_rdata;
  logic             acq_enable;
  logic             acq_start;
  logic             weight_auto;
  logic [3:0]       manual_mask;
  logic [3:0]       manual_loop_enable;
  logic             manual_phase;
  logic             stop_capture;
  logic [15:0]      loop_kp;
  logic [15:0]      loop_ki;
  logic [15:0]      settle;
  logic [15:0]      power_floor;
  logic [15:0]      corr_threshold;
  logic [3:0][10:0] reg_offset;
  logic [3:0][23:0] reg_weight;
  logic [15:0]      status;

  logic             sweep_start;
  logic             sweep_cancel;
  logic [1:0]       sweep_channel;
  logic             sweep_active;
  logic [10:0]      sweep_offset;
  logic             sweep_done;
  logic             sweep_found;
  logic [10:0]      sweep_best;

  logic             engine_update;
  logic             engine_no_channel;
  logic             engine_fade;
  logic [3:0][23:0] engine_weight;
  logic [3:0]       above_floor;
  logic [3:0][31:0] power;

  logic [3:0]       acq_offset_load;
  logic [3:0][10:0] acq_offset_value;
  logic [3:0]       acq_loop_enable;
  logic [3:0]       acq_mask;
  logic             acq_phase;
  logic             acq_suppress;
  logic             acq_track;
  logic             acq_weights_ready;
  logic [2:0]       acq_state;
  logic [3:0]       acq_found;
  logic             engine_load;

  // Synchronize each reset in its own domain
  mrc_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  mrc_reset_sync u_reset_dec (
    .clk         (clk_dec),
    .rst_async_n (rst_dec_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_dec_sync_n)
  );

  mrc_reset_sync u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_reg_sync_n)
  );

  // The top's own chains are stitched in layout, and the buffer needs no
  // copy of the drop counter's clear
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  logic       unused_drop_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in  = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // Channel partitions
  assign adc_i     = {adc3_i, adc2_i, adc1_i, adc0_i};
  assign adc_q     = {adc3_q, adc2_q, adc1_q, adc0_q};
  assign adc_valid = {adc3_valid, adc2_valid, adc1_valid, adc0_valid};

  mrc_channel_deep u_channel0 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .adc_i          (adc_i[0]),
    .adc_q          (adc_q[0]),
    .adc_valid      (adc_valid[0]),
    .wsample        (wsample[0]),
    .wsample_valid  (wsample_valid[0]),
    .stat           (stat[0]),
    .weight         (weight_port[0]),
    .decision       (decision),
    .decision_valid (decision_valid),
    .delay_offset   (offset_port[0]),
    .stat_sel       (stat_sel),
    .loop_kp        (loop_kp_port),
    .loop_ki        (loop_ki_port),
    .loop_enable    (loop_port[0])
  );

  mrc_channel_deep u_channel1 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .adc_i          (adc_i[1]),
    .adc_q          (adc_q[1]),
    .adc_valid      (adc_valid[1]),
    .wsample        (wsample[1]),
    .wsample_valid  (wsample_valid[1]),
    .stat           (stat[1]),
    .weight         (weight_port[1]),
    .decision       (decision),
    .decision_valid (decision_valid),
    .delay_offset   (offset_port[1]),
    .stat_sel       (stat_sel),
    .loop_kp        (loop_kp_port),
    .loop_ki        (loop_ki_port),
    .loop_enable    (loop_port[1])
  );

  mrc_channel_deep u_channel2 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .adc_i          (adc_i[2]),
    .adc_q          (adc_q[2]),
    .adc_valid      (adc_valid[2]),
    .wsample        (wsample[2]),
    .wsample_valid  (wsample_valid[2]),
    .stat           (stat[2]),
    .weight         (weight_port[2]),
    .decision       (decision),
    .decision_valid (decision_valid),
    .delay_offset   (offset_port[2]),
    .stat_sel       (stat_sel),
    .loop_kp        (loop_kp_port),
    .loop_ki        (loop_ki_port),
    .loop_enable    (loop_port[2])
  );

  mrc_channel_deep u_channel3 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .adc_i          (adc_i[3]),
    .adc_q          (adc_q[3]),
    .adc_valid      (adc_valid[3]),
    .wsample        (wsample[3]),
    .wsample_valid  (wsample_valid[3]),
    .stat           (stat[3]),
    .weight         (weight_port[3]),
    .decision       (decision),
    .decision_valid (decision_valid),
    .delay_offset   (offset_port[3]),
    .stat_sel       (stat_sel),
    .loop_kp        (loop_kp_port),
    .loop_ki        (loop_ki_port),
    .loop_enable    (loop_port[3])
  );

  // Combiner, slicer and buffer write
  // The combiner stays on the controller's mask and phase through the
  // cycle after a stop, while the register file takes them
  assign mask         = (acq_enable || stop_capture) ? acq_mask : manual_mask;
  assign symbol_phase = (acq_enable || stop_capture) ? acq_phase : manual_phase;

  mrc_combiner u_combiner (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wsample        (wsample),
    .wsample_valid  (wsample_valid),
    .stat           (stat),
    .mask           (mask),
    .symbol_phase   (symbol_phase),
    .suppress       (acq_enable && acq_suppress),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .window_stat    (window_stat),
    .parity         (parity),
    .decision       (decision),
    .decision_valid (decision_valid),
    .write_valid    (write_valid),
    .write_data     (write_data)
  );

  // Correlator, weight engine and acquisition control
  mrc_correlator #(
    .LAGS        (CORRELATOR_LAGS),
    .OFFSET_BITS (OFFSET_BITS)
  ) u_correlator (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (sweep_start),
    .cancel       (sweep_cancel),
    .channel      (sweep_channel),
    .sample       (sample),
    .sample_valid (sample_valid),
    .threshold    (corr_threshold),
    .active       (sweep_active),
    .sweep_offset (sweep_offset),
    .done         (sweep_done),
    .found        (sweep_found),
    .best_offset  (sweep_best)
  );

  mrc_weight_engine u_weight_engine (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .window_stat (window_stat),
    .mask        (mask),
    .power_floor (power_floor),
    .stat_sel    (stat_sel),
    .update      (engine_update),
    .no_channel  (engine_no_channel),
    .fade        (engine_fade),
    .weight      (engine_weight),
    .above_floor (above_floor),
    .power       (power)
  );

  mrc_acquisition #(
    .OFFSET_BITS (OFFSET_BITS)
  ) u_acquisition (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .acq_enable        (acq_enable),
    .acq_start         (acq_start),
    .settle            (settle),
    .parity            (parity),
    .reference_sample  (sample[0]),
    .reference_valid   (sample_valid[0]),
    .offset            (offset_port),
    .offset_load       (acq_offset_load),
    .offset_value      (acq_offset_value),
    .loop_enable       (acq_loop_enable),
    .mask              (acq_mask),
    .symbol_phase      (acq_phase),
    .suppress          (acq_suppress),
    .track             (acq_track),
    .weights_ready     (acq_weights_ready),
    .state_code        (acq_state),
    .found             (acq_found),
    .sweep_start       (sweep_start),
    .sweep_cancel      (sweep_cancel),
    .sweep_channel     (sweep_channel),
    .sweep_active      (sweep_active),
    .sweep_offset      (sweep_offset),
    .sweep_done        (sweep_done),
    .sweep_found       (sweep_found),
    .sweep_best        (sweep_best),
    .engine_update     (engine_update),
    .engine_no_channel (engine_no_channel),
    .above_floor       (above_floor),
    .power             (power)
  );

  // Choose the values for the partition ports
  assign engine_load = engine_update && !engine_no_channel && (acq_enable ? acq_weights_ready : weight_auto);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!acq_enable) begin
        offset_next[k] = reg_offset[k];
      end else if (acq_offset_load[k]) begin
        offset_next[k] = acq_offset_value[k];
      end else begin
        offset_next[k] = offset_port[k];
      end

      if (!acq_enable && !weight_auto) begin
        weight_next[k] = reg_weight[k];
      end else if (engine_load) begin
        weight_next[k] = engine_weight[k];
      end else if (acq_enable && !acq_track) begin
        weight_next[k] = UNITY;
      end else begin
        weight_next[k] = weight_port[k];
      end
    end
  end

  assign loop_next = acq_enable ? acq_loop_enable : manual_loop_enable;

  // Clock each held port register only when its next value differs
  for (genvar k = 0; k < 4; k++) begin : g_port
    mrc_clock_gate u_offset_gate (
      .clk         (clk_core),
      .enable      ((offset_next[k] != offset_port[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk[k])
    );

    mrc_clock_gate u_weight_gate (
      .clk         (clk_core),
      .enable      ((weight_next[k] != weight_port[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[k])
    );

    always_ff @(posedge offset_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        offset_port[k] <= '0;
      end else begin
        offset_port[k] <= offset_next[k];
      end
    end

    always_ff @(posedge weight_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        weight_port[k] <= UNITY;
      end else begin
        weight_port[k] <= weight_next[k];
      end
    end
  end

  mrc_clock_gate u_gain_gate (
    .clk         (clk_core),
    .enable      ((loop_kp != loop_kp_port) || (loop_ki != loop_ki_port) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp_port <= '0;
      loop_ki_port <= '0;
    end else begin
      loop_kp_port <= loop_kp;
      loop_ki_port <= loop_ki;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      loop_port <= '0;
    end else begin
      loop_port <= loop_next;
    end
  end

  // Register access
  mrc_register_port u_register_port (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_sync_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .core_reset_n   (rst_core_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  assign status = {2'b00, engine_fade, symbol_phase, mask, acq_found, 1'b0, acq_state};

  // The live offsets and weights are the values the ports take next, so a
  // stop of acquisition in the cycle of a load keeps that load.
  mrc_register_file #(
    .LAGS           (CORRELATOR_LAGS),
    .OFFSET_BITS    (OFFSET_BITS),
    .REVISION_BASE  (REVISION_BASE),
    .REVISION_METAL (REVISION_METAL)
  ) u_register_file (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .acq_enable         (acq_enable),
    .acq_start          (acq_start),
    .weight_auto        (weight_auto),
    .manual_mask        (manual_mask),
    .manual_loop_enable (manual_loop_enable),
    .manual_phase       (manual_phase),
    .stop_capture       (stop_capture),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .settle             (settle),
    .power_floor        (power_floor),
    .corr_threshold     (corr_threshold),
    .reg_offset0        (reg_offset[0]),
    .reg_offset1        (reg_offset[1]),
    .reg_offset2        (reg_offset[2]),
    .reg_offset3        (reg_offset[3]),
    .reg_weight0        (reg_weight[0]),
    .reg_weight1        (reg_weight[1]),
    .reg_weight2        (reg_weight[2]),
    .reg_weight3        (reg_weight[3]),
    .drop_clear         (unused_drop_clear),
    .status             (status),
    .live_offset0       (offset_next[0]),
    .live_offset1       (offset_next[1]),
    .live_offset2       (offset_next[2]),
    .live_offset3       (offset_next[3]),
    .live_weight0       (weight_next[0]),
    .live_weight1       (weight_next[1]),
    .live_weight2       (weight_next[2]),
    .live_weight3       (weight_next[3]),
    .live_mask          (mask),
    .live_loop_enable   (loop_next),
    .live_phase         (symbol_phase),
    .drop_pulse         (drop_pulse)
  );

  // Output buffer toward the decoder
  mrc_output_buffer u_output_buffer (
    .clk_core    (clk_core),
    .rst_core_n  (rst_n),
    .clk_dec     (clk_dec),
    .rst_dec_n   (rst_dec_sync_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (write_data),
    .drop_pulse  (drop_pulse),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready)
  );

endmodule
