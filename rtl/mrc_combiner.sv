// Combiner and slicer

module mrc_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][23:0] wsample,
  input  logic [3:0]       wsample_valid,
  input  logic [3:0][31:0] stat,
  input  logic [3:0]       mask,
  input  logic             symbol_phase,
  input  logic             suppress,
  output logic [3:0][23:0] sample,
  output logic [3:0]       sample_valid,
  output logic [3:0][31:0] window_stat,
  output logic             parity,
  output logic [1:0]       decision,
  output logic             decision_valid,
  output logic             write_valid,
  output logic [31:0]      write_data
);

  logic [3:0]  contributes;
  logic [13:0] next_sum_i;
  logic [13:0] next_sum_q;
  logic [13:0] sum_i;
  logic [13:0] sum_q;
  logic        sum_valid;
  logic        strobe;
  logic [3:0]  stat_clk;

  // Register the partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= '0;
    end else begin
      sample       <= wsample;
      sample_valid <= wsample_valid;
    end
  end

  // Clock each statistics register only when its port moves
  for (genvar k = 0; k < 4; k++) begin : g_stat
    mrc_clock_gate u_stat_gate (
      .clk         (clk),
      .enable      ((stat[k] != window_stat[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clk[k])
    );

    always_ff @(posedge stat_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        window_stat[k] <= '0;
      end else begin
        window_stat[k] <= stat[k];
      end
    end
  end

  // Add the valid channels of the mask
  assign contributes = mask & sample_valid;

  always_comb begin
    next_sum_i = '0;
    next_sum_q = '0;
    for (int k = 0; k < 4; k++) begin
      if (contributes[k]) begin
        next_sum_i = next_sum_i + {{2{sample[k][23]}}, sample[k][23:12]};
        next_sum_q = next_sum_q + {{2{sample[k][11]}}, sample[k][11:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i     <= '0;
      sum_q     <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_i     <= next_sum_i;
      sum_q     <= next_sum_q;
      sum_valid <= |contributes;
    end
  end

  // Toggle the cycle parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Slice on the symbol phase, valid sum or not
  assign strobe = (parity == symbol_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision       <= '0;
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= strobe;
      if (strobe) begin
        decision <= {sum_i[13], sum_q[13]};
      end
    end
  end

  // Write the soft symbol on the same strobe
  assign write_valid = strobe && sum_valid && !suppress;
  assign write_data  = {{2{sum_i[13]}}, sum_i, {2{sum_q[13]}}, sum_q};

  // Check the symbol strobe period while the phase holds
  strobe_period: assert property (@(posedge clk) (decision_valid && $stable(symbol_phase)) |=> !decision_valid);

endmodule
