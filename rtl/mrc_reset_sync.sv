// Reset synchronizer

module mrc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release two edges later.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the reset port drives the domain directly, so scan
  // controls every reset. The bypass is a kit multiplexer so that synthesis
  // cannot merge it into the logic that the reset feeds, where the port would
  // reach clock-gate enables past the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_async_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
