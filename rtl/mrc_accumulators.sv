// Symbol statistics accumulators

module mrc_accumulators (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol,
  input  logic [11:0] paired_i,
  input  logic [11:0] paired_q,
  input  logic [1:0]  decision,
  input  logic [1:0]  stat_sel,
  output logic [31:0] stat
);

  logic [1:0]         select;
  logic [10:0]        cycle_count;
  logic               started;
  logic               close;
  logic               snapshot_load;

  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;
  logic signed [12:0] error_i_raw;
  logic signed [12:0] error_q_raw;
  logic [22:0]        square_i_next;
  logic [22:0]        square_q_next;

  logic               valid1;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic signed [12:0] error_i1;
  logic signed [12:0] error_q1;

  logic               valid2;
  logic [19:0]        power_term;
  logic signed [12:0] error_i_term;
  logic signed [12:0] error_q_term;

  logic               block_clk;
  logic               history_clk;
  logic               snapshot_clk;
  logic [31:0]        snapshot_power;
  logic [31:0]        snapshot_error_i;
  logic [31:0]        snapshot_error_q;
  logic [31:0]        stat_next;
  logic               stat_clk;

  // Select port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= stat_sel;
    end
  end

  // Block timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      started <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 11'd1;
      if (cycle_count == 11'd2047) begin
        started <= 1'b1;
      end
    end
  end

  // The last symbol of a block reaches its block sum in cycle 2 of the
  // next block, so the window slides there and holds W_b from cycle 3.
  assign close = started && (cycle_count == 11'd2);
  assign snapshot_load = started && (cycle_count == 11'd3) && (select == 2'd3);

  // Correlate the paired sample with its decision
  assign sample_i = {paired_i[11], paired_i};
  assign sample_q = {paired_q[11], paired_q};
  assign error_i_raw = (decision[1] ? -sample_i : sample_i) + (decision[0] ? -sample_q : sample_q);
  assign error_q_raw = (decision[1] ? -sample_q : sample_q) - (decision[0] ? -sample_i : sample_i);

  // Square and correlate
  assign square_i_next = sample_i * sample_i;
  assign square_q_next = sample_q * sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      square_i <= '0;
      square_q <= '0;
      error_i1 <= '0;
      error_q1 <= '0;
    end else begin
      valid1 <= symbol;
      square_i <= square_i_next;
      square_q <= square_q_next;
      error_i1 <= error_i_raw;
      error_q1 <= error_q_raw;
    end
  end

  // Form the terms of one symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      power_term <= '0;
      error_i_term <= '0;
      error_q_term <= '0;
    end else begin
      valid2 <= valid1;
      power_term <= valid1 ? 20'(({1'b0, square_i} + {1'b0, square_q}) >> 4) : 20'd0;
      error_i_term <= valid1 ? error_i1 : 13'sd0;
      error_q_term <= valid1 ? error_q1 : 13'sd0;
    end
  end

  mrc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (valid2 || close || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  mrc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (close || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  mrc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  mrc_window_sum u_power (
    .block_clk    (block_clk),
    .history_clk  (history_clk),
    .snapshot_clk (snapshot_clk),
    .rst_n        (rst_n),
    .close        (close),
    .term         ({12'd0, power_term}),
    .snapshot     (snapshot_power)
  );

  mrc_window_sum u_error_i (
    .block_clk    (block_clk),
    .history_clk  (history_clk),
    .snapshot_clk (snapshot_clk),
    .rst_n        (rst_n),
    .close        (close),
    .term         ({{13{error_i_term[12]}}, error_i_term, 6'd0}),
    .snapshot     (snapshot_error_i)
  );

  mrc_window_sum u_error_q (
    .block_clk    (block_clk),
    .history_clk  (history_clk),
    .snapshot_clk (snapshot_clk),
    .rst_n        (rst_n),
    .close        (close),
    .term         ({{13{error_q_term[12]}}, error_q_term, 6'd0}),
    .snapshot     (snapshot_error_q)
  );

  // Output the chosen snapshot
  always_comb begin
    case (select)
      2'd0:    stat_next = snapshot_power;
      2'd1:    stat_next = snapshot_error_i;
      2'd2:    stat_next = snapshot_error_q;
      default: stat_next = '0;
    endcase
  end

  mrc_clock_gate u_stat_gate (
    .clk         (clk),
    .enable      ((stat_next != stat) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat <= '0;
    end else begin
      stat <= stat_next;
    end
  end

  // Snapshot holds while the engine reads it
  snapshot_holds: assert property (@(posedge clk)
    (started && (select != 2'd3)) |=>
      (!started || ($stable(snapshot_power) && $stable(snapshot_error_i) && $stable(snapshot_error_q))));

endmodule
