// Output buffer

module mrc_output_buffer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        drop_pulse,

  output logic [31:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready
);

  logic        core_alive;
  logic        dec_alive;
  logic        core_alive_seen;
  logic        dec_alive_seen;
  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic [9:0]  read_pointer;
  logic [9:0]  read_gray;
  logic [9:0]  read_gray_seen;
  logic [9:0]  write_gray_synced;
  logic [9:0]  write_gray_seen;
  logic [1:0]  write_enable;
  logic [1:0]  read_enable;
  logic [31:0] read_data [2];

  // Flag each side out of reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      dec_alive <= 1'b0;
    end else begin
      dec_alive <= 1'b1;
    end
  end

  // Cross the flags and the Gray pointers
  mrc_sync #(.WIDTH(1)) u_dec_alive_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (dec_alive),
    .q     (dec_alive_seen)
  );

  mrc_sync #(.WIDTH(10)) u_read_gray_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  mrc_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .d     (core_alive),
    .q     (core_alive_seen)
  );

  mrc_sync #(.WIDTH(10)) u_write_gray_sync (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Accept or drop each symbol
  logic       full;
  logic       accept;
  logic [9:0] write_next;

  assign full       = write_gray == {~read_gray_seen[9:8], read_gray_seen[7:0]};
  assign accept     = write_valid && dec_alive_seen && !full;
  assign drop_pulse = write_valid && !accept;
  assign write_next = write_pointer + 10'd1;

  // Empty the buffer while the read side is in reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 10'd0;
      write_gray    <= 10'd0;
    end else if (!dec_alive_seen) begin
      write_pointer <= 10'd0;
      write_gray    <= 10'd0;
    end else if (accept) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  assign write_enable[0] = accept && !write_pointer[8];
  assign write_enable[1] = accept && write_pointer[8];

  // Store the words in two banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mrc_sram_2p_256x32 u_sram (
      .write_clk     (clk_core),
      .write_enable  (write_enable[bank]),
      .write_address (write_pointer[7:0]),
      .write_data    (write_data),
      .read_clk      (clk_dec),
      .read_enable   (read_enable[bank]),
      .read_address  (read_pointer[7:0]),
      .read_data     (read_data[bank])
    );
  end

  // Delay the write pointer once more
  // A reset of the core side moves every bit of the write pointer at once,
  // so the synchronized value can be a mix for a cycle. The extra register
  // delays it past the cycle in which core_alive_seen falls, so no such
  // value is ever used to fetch.
  always_ff @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      write_gray_seen <= 10'd0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  logic        fetch_pending;
  logic        fetch_bank;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [31:0] arriving_data;
  logic [1:0]  occupancy;
  logic        leave;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic        fetch;
  logic [9:0]  read_next;

  assign arriving_data = read_data[fetch_bank];
  assign leave         = dec_valid && dec_ready;
  assign head_free     = !dec_valid || dec_ready;
  assign head_load     = head_free && (skid_valid || fetch_pending);
  assign skid_load     = fetch_pending && (skid_valid || !head_free);
  assign occupancy     = 2'(dec_valid) + 2'(skid_valid) + 2'(fetch_pending);
  assign fetch         = core_alive_seen && read_gray != write_gray_seen
                      && occupancy - 2'(leave) <= 2'd1;
  assign read_next     = read_pointer + 10'd1;

  assign read_enable[0] = fetch && !read_pointer[8];
  assign read_enable[1] = fetch && read_pointer[8];

  // Fetch and track the output stage, flushing while the core is in reset
  always_ff @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      read_pointer  <= 10'd0;
      read_gray     <= 10'd0;
      fetch_pending <= 1'b0;
      fetch_bank    <= 1'b0;
      skid_valid    <= 1'b0;
      dec_valid     <= 1'b0;
    end else if (!core_alive_seen) begin
      read_pointer  <= 10'd0;
      read_gray     <= 10'd0;
      fetch_pending <= 1'b0;
      skid_valid    <= 1'b0;
      dec_valid     <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (fetch) begin
        read_pointer <= read_next;
        read_gray    <= read_next ^ (read_next >> 1);
        fetch_bank   <= read_pointer[8];
      end
      if (head_free) begin
        dec_valid  <= skid_valid || fetch_pending;
        skid_valid <= skid_valid && fetch_pending;
      end else if (fetch_pending) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Load the output and skid words
  // The gates also open during reset so that both words take their reset
  // value in a simulation that starts with rst_dec_n already low.
  logic head_clock;
  logic skid_clock;

  mrc_clock_gate u_head_gate (
    .clk         (clk_dec),
    .enable      (head_load || !rst_dec_n),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  mrc_clock_gate u_skid_gate (
    .clk         (clk_dec),
    .enable      (skid_load || !rst_dec_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge head_clock or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      dec_data <= 32'd0;
    end else if (skid_valid) begin
      dec_data <= skid_data;
    end else begin
      dec_data <= arriving_data;
    end
  end

  always_ff @(posedge skid_clock or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      skid_data <= 32'd0;
    end else begin
      skid_data <= arriving_data;
    end
  end

  // Check the output stage never overflows
  assert property (@(posedge clk_dec) fetch_pending && !head_free |-> !skid_valid);

endmodule
