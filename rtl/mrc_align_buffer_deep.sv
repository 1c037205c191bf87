// Delay-alignment buffer, 2,048 samples

module mrc_align_buffer_deep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] sample,
  input  logic [10:0] delay_offset,
  output logic [7:0]  aligned_i,
  output logic [7:0]  aligned_q,
  output logic        aligned_valid
);

  localparam logic [15:0] INVALID_SAMPLE = 16'h8000;

  logic        offset_clk;
  logic [10:0] offset;
  logic [10:0] write_index;
  logic [10:0] next_write_index;
  logic [10:0] lead_index;
  logic        lead_filled;
  logic [15:0] staging1;
  logic [15:0] staging2;
  logic [15:0] staging3;

  logic        write_enable0;
  logic        write_enable1;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  logic [10:0] next_read_index;
  logic        next_from_staging;
  logic        next_in_range;
  logic        next_from_memory;
  logic        next_even;
  logic        same_word;
  logic        next_read0;
  logic        next_read1;
  logic        next_reuse;
  logic        read_enable0;
  logic        read_enable1;
  logic [8:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  logic        read_made0;
  logic        read_made1;
  logic        reused1;
  logic        served1;
  logic        from_staging1;
  logic [1:0]  select1;
  logic        bank1;
  logic        half1;

  logic        read_pending0;
  logic        read_pending1;
  logic        served2;
  logic        from_staging2;
  logic [1:0]  select2;
  logic        bank2;
  logic        half2;
  logic [15:0] staged;

  logic        load_word0;
  logic        load_word1;
  logic        served3;
  logic        from_staging3;
  logic        bank3;
  logic        half3;
  logic [15:0] staged3;

  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic        served4;
  logic        from_staging4;
  logic        bank4;
  logic        half4;
  logic [15:0] staged4;

  logic [31:0] bank_word;
  logic [15:0] memory_sample;
  logic [15:0] chosen;
  logic        chosen_valid;

  // Clock the offset register only when the offset port moves
  mrc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((delay_offset != offset) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // Offset port register
  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= delay_offset;
    end
  end

  // Count samples since reset, and the index two cycles ahead for the reads
  assign next_write_index = write_index + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      lead_index <= 11'd2;
      lead_filled <= 1'b0;
    end else begin
      write_index <= next_write_index;
      lead_index <= lead_index + 11'd1;
      lead_filled <= lead_filled || (lead_index == 11'd2047);
    end
  end

  // Keep the three youngest samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging1 <= INVALID_SAMPLE;
      staging2 <= INVALID_SAMPLE;
      staging3 <= INVALID_SAMPLE;
    end else begin
      staging1 <= sample;
      staging2 <= staging1;
      staging3 <= staging2;
    end
  end

  // Write a sample pair on odd cycles from registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_address <= next_write_index[9:1];
      write_enable0 <= next_write_index[0] && !next_write_index[10];
      write_enable1 <= next_write_index[0] && next_write_index[10];
    end
  end

  assign write_data = {staging1, sample};

  // Decide the read two cycles ahead, where the offset register will hold
  // delay_offset for one cycle before the read edge
  assign next_read_index = lead_index - delay_offset;
  assign next_from_staging = (delay_offset[10:2] == 9'd0);
  assign next_in_range = lead_filled || (delay_offset <= lead_index);
  assign next_from_memory = next_in_range && !next_from_staging;
  assign next_even = !next_read_index[0];

  // The index before moved by one less than the offset change, so an odd
  // index shares the word of the one before exactly when the offset held
  // or grew by one. This keeps the word compare off the subtraction.
  assign same_word = (delay_offset == offset) || (delay_offset == offset + 11'd1);

  // Flag the sample before as served from a bank, from three registers so
  // that the OR stays off the offset port's path
  assign served1 = read_made0 || read_made1 || reused1;

  // Read an even index unless its bank was read in the cycle before, and
  // take an odd index from the word that the cycle before has served
  assign next_read0 = next_from_memory && next_even && !next_read_index[10] && !read_made0;
  assign next_read1 = next_from_memory && next_even && next_read_index[10] && !read_made1;
  assign next_reuse = next_from_memory && !next_even && served1 && same_word;

  // Read through registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_enable0 <= 1'b0;
      read_enable1 <= 1'b0;
    end else begin
      read_address <= next_read_index[9:1];
      read_enable0 <= next_read0;
      read_enable1 <= next_read1;
    end
  end

  mrc_sram_2p_512x32 u_bank0 (
    .write_clk     (clk),
    .write_enable  (write_enable0),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable0),
    .read_address  (read_address),
    .read_data     (read_data0)
  );

  mrc_sram_2p_512x32 u_bank1 (
    .write_clk     (clk),
    .write_enable  (write_enable1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable1),
    .read_address  (read_address),
    .read_data     (read_data1)
  );

  // Track each sample through the read. The reset state is offset 0, so
  // that the first samples after reset come from staging as the offset
  // register says.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_made0 <= 1'b0;
      read_made1 <= 1'b0;
      reused1 <= 1'b0;
      from_staging1 <= 1'b1;
      select1 <= '0;
      bank1 <= 1'b0;
      half1 <= 1'b0;
      read_pending0 <= 1'b0;
      read_pending1 <= 1'b0;
      served2 <= 1'b0;
      from_staging2 <= 1'b1;
      select2 <= '0;
      bank2 <= 1'b0;
      half2 <= 1'b0;
      load_word0 <= 1'b0;
      load_word1 <= 1'b0;
      served3 <= 1'b0;
      from_staging3 <= 1'b1;
      bank3 <= 1'b0;
      half3 <= 1'b0;
      staged3 <= INVALID_SAMPLE;
      served4 <= 1'b0;
      from_staging4 <= 1'b1;
      bank4 <= 1'b0;
      half4 <= 1'b0;
      staged4 <= INVALID_SAMPLE;
    end else begin
      read_made0 <= next_read0;
      read_made1 <= next_read1;
      reused1 <= next_reuse;
      from_staging1 <= next_from_staging;
      select1 <= delay_offset[1:0];
      bank1 <= next_read_index[10];
      half1 <= next_read_index[0];
      read_pending0 <= read_made0;
      read_pending1 <= read_made1;
      served2 <= served1;
      from_staging2 <= from_staging1;
      select2 <= select1;
      bank2 <= bank1;
      half2 <= half1;
      load_word0 <= read_pending0;
      load_word1 <= read_pending1;
      served3 <= served2;
      from_staging3 <= from_staging2;
      bank3 <= bank2;
      half3 <= half2;
      staged3 <= staged;
      served4 <= served3;
      from_staging4 <= from_staging3;
      bank4 <= bank3;
      half4 <= half3;
      staged4 <= staged3;
    end
  end

  // Pick the young sample in the cycle it is due at the input
  always_comb begin
    case (select2)
      2'd0:    staged = sample;
      2'd1:    staged = staging1;
      2'd2:    staged = staging2;
      default: staged = staging3;
    endcase
  end

  // Take the read data at the second edge after the read edge. The macro
  // needs up to 6.9 ns from its clock, so these registers are the only
  // ends of a two-cycle path and the bank is not read again in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= '0;
    end else if (load_word0) begin
      read_word0 <= read_data0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word1 <= '0;
    end else if (load_word1) begin
      read_word1 <= read_data1;
    end
  end

  // Select the sample and split off its valid flag
  assign bank_word = bank4 ? read_word1 : read_word0;
  assign memory_sample = half4 ? bank_word[15:0] : bank_word[31:16];
  assign chosen = from_staging4 ? staged4 : memory_sample;
  assign chosen_valid = (from_staging4 || served4) && (chosen[15:8] != INVALID_SAMPLE[15:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_i <= '0;
      aligned_q <= '0;
      aligned_valid <= 1'b0;
    end else begin
      aligned_i <= chosen_valid ? chosen[15:8] : 8'd0;
      aligned_q <= chosen_valid ? chosen[7:0] : 8'd0;
      aligned_valid <= chosen_valid;
    end
  end

  // The checks below start at a clock edge and end at a later one, and are
  // disabled in reset, so that a two-state simulation's random start values,
  // which the first edge still sees, cannot trip them before the reset
  // arrives.

  // Ports never meet on one word
  bank0_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(write_enable0 && read_enable0 && (write_address == read_address)));
  bank1_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(write_enable1 && read_enable1 && (write_address == read_address)));

  // A word read at one edge is not written at the next
  bank0_read_kept: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable0 |=> !(write_enable0 && (write_address == $past(read_address))));
  bank1_read_kept: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable1 |=> !(write_enable1 && (write_address == $past(read_address))));

  // A word is read at least two edges after it was written
  bank0_written_before: assert property (@(posedge clk) disable iff (!rst_n)
    write_enable0 |=> !(read_enable0 && (read_address == $past(write_address))));
  bank1_written_before: assert property (@(posedge clk) disable iff (!rst_n)
    write_enable1 |=> !(read_enable1 && (read_address == $past(write_address))));

  // Each bank is read at most every other cycle
  bank0_read_spaced: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable0 |=> !read_enable0);
  bank1_read_spaced: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable1 |=> !read_enable1);

  // Read data is taken only at the second edge after its read
  bank0_word_late: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> (!load_word0 || $past(read_enable0, 2)));
  bank1_word_late: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> (!load_word1 || $past(read_enable1, 2)));

endmodule
