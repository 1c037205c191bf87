// Decision-directed phase detector

module mrc_phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        rotated_i,
  input  logic [11:0]        rotated_q,
  input  logic               rotated_valid,
  input  logic [1:0]         decision,
  input  logic               decision_valid,
  input  logic               loop_enable,
  output logic signed [12:0] error,
  output logic               symbol,
  output logic [11:0]        paired_i,
  output logic [11:0]        paired_q,
  output logic [1:0]         paired_decision
);

  localparam int DEPTH = 6;

  logic [1:0]         decision_reg;
  logic               decision_valid_reg;
  logic               enable;
  logic [11:0]        line_i [DEPTH];
  logic [11:0]        line_q [DEPTH];
  logic               line_valid [DEPTH];
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;
  logic signed [12:0] error_raw;

  // Decision and loop enable port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_reg <= '0;
      decision_valid_reg <= 1'b0;
      enable <= 1'b0;
    end else begin
      decision_reg <= decision;
      decision_valid_reg <= decision_valid;
      enable <= loop_enable;
    end
  end

  // Hold rotated samples until their decision returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        line_i[index] <= '0;
        line_q[index] <= '0;
        line_valid[index] <= 1'b0;
      end
    end else begin
      line_i[0] <= rotated_i;
      line_q[0] <= rotated_q;
      line_valid[0] <= rotated_valid;
      for (int index = 1; index < DEPTH; index++) begin
        line_i[index] <= line_i[index-1];
        line_q[index] <= line_q[index-1];
        line_valid[index] <= line_valid[index-1];
      end
    end
  end

  assign symbol = decision_valid_reg && line_valid[DEPTH-1];
  assign paired_i = line_i[DEPTH-1];
  assign paired_q = line_q[DEPTH-1];
  assign paired_decision = decision_reg;

  // Form Im(y conj(d))
  assign sample_i = {paired_i[11], paired_i};
  assign sample_q = {paired_q[11], paired_q};
  assign error_raw = (decision_reg[1] ? -sample_q : sample_q) - (decision_reg[0] ? -sample_i : sample_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (symbol && enable) ? error_raw : 13'sd0;
    end
  end

endmodule
