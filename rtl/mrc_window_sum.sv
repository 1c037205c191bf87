// Moving-window sum

module mrc_window_sum (
  input  logic        block_clk,
  input  logic        history_clk,
  input  logic        snapshot_clk,
  input  logic        rst_n,
  input  logic        close,
  input  logic [31:0] term,
  output logic [31:0] snapshot
);

  localparam int DEPTH = 10;

  logic [31:0] block_sum;
  logic [31:0] history [DEPTH];
  logic [31:0] window;

  // Sum the current block
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum <= '0;
    end else begin
      block_sum <= (close ? 32'd0 : block_sum) + term;
    end
  end

  // Shift the block into the history and slide the window
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        history[index] <= '0;
      end
      window <= '0;
    end else begin
      history[0] <= block_sum;
      for (int index = 1; index < DEPTH; index++) begin
        history[index] <= history[index-1];
      end
      window <= window + block_sum - history[DEPTH-1];
    end
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= window;
    end
  end

endmodule
