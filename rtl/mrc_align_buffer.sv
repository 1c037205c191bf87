// Delay-alignment buffer

module mrc_align_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] sample,
  input  logic [9:0]  delay_offset,
  output logic [7:0]  aligned_i,
  output logic [7:0]  aligned_q,
  output logic        aligned_valid
);

  localparam logic [15:0] INVALID_SAMPLE = 16'h8000;

  logic        offset_clk;
  logic [9:0]  offset;
  logic [9:0]  write_index;
  logic        filled;
  logic [9:0]  next_write_index;
  logic        next_filled;
  logic [15:0] staging1;
  logic [15:0] staging2;
  logic [15:0] staging3;

  logic        write_enable0;
  logic        write_enable1;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic [9:0]  read_index;
  logic        from_staging;
  logic        in_range;
  logic [9:0]  next_read_index;
  logic        next_from_staging;
  logic        next_in_range;
  logic        read_enable0;
  logic        read_enable1;
  logic [7:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [15:0] staged;

  logic        in_range1;
  logic        from_staging1;
  logic        bank1;
  logic        half1;
  logic [15:0] staged1;

  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic        in_range2;
  logic        from_staging2;
  logic        bank2;
  logic        half2;
  logic [15:0] staged2;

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

  // Count samples since reset
  assign next_write_index = write_index + 10'd1;
  assign next_filled = filled || (write_index == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      filled <= 1'b0;
    end else begin
      write_index <= next_write_index;
      filled <= next_filled;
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

  // Write a sample pair on odd cycles from registers at the macro pins,
  // with a copy of write_index[8:1] for the pins alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_address <= next_write_index[8:1];
      write_enable0 <= next_write_index[0] && !next_write_index[9];
      write_enable1 <= next_write_index[0] && next_write_index[9];
    end
  end

  // Take the pair from the staging and input registers as they are: the
  // next sample is not known inside the unit
  assign write_data = {staging1, sample};

  // Address the delayed sample for the read tracking
  assign read_index = write_index - offset;
  assign from_staging = (offset[9:2] == 8'd0);
  assign in_range = filled || (offset <= write_index);

  always_comb begin
    case (offset[1:0])
      2'd0:    staged = sample;
      2'd1:    staged = staging1;
      2'd2:    staged = staging2;
      default: staged = staging3;
    endcase
  end

  // Address it one cycle ahead, where the offset register holds delay_offset
  assign next_read_index = next_write_index - delay_offset;
  assign next_from_staging = (delay_offset[9:2] == 8'd0);
  assign next_in_range = next_filled || (delay_offset <= next_write_index);

  // Read through registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_enable0 <= 1'b0;
      read_enable1 <= 1'b0;
    end else begin
      read_address <= next_read_index[8:1];
      read_enable0 <= next_in_range && !next_from_staging && !next_read_index[9];
      read_enable1 <= next_in_range && !next_from_staging && next_read_index[9];
    end
  end

  mrc_sram_2p_256x32 u_bank0 (
    .write_clk     (clk),
    .write_enable  (write_enable0),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable0),
    .read_address  (read_address),
    .read_data     (read_data0)
  );

  mrc_sram_2p_256x32 u_bank1 (
    .write_clk     (clk),
    .write_enable  (write_enable1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable1),
    .read_address  (read_address),
    .read_data     (read_data1)
  );

  // Track the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range1 <= 1'b0;
      from_staging1 <= 1'b0;
      bank1 <= 1'b0;
      half1 <= 1'b0;
      staged1 <= INVALID_SAMPLE;
      in_range2 <= 1'b0;
      from_staging2 <= 1'b0;
      bank2 <= 1'b0;
      half2 <= 1'b0;
      staged2 <= INVALID_SAMPLE;
    end else begin
      in_range1 <= in_range;
      from_staging1 <= from_staging;
      bank1 <= read_index[9];
      half1 <= read_index[0];
      staged1 <= staged;
      in_range2 <= in_range1;
      from_staging2 <= from_staging1;
      bank2 <= bank1;
      half2 <= half1;
      staged2 <= staged1;
    end
  end

  // Register read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= '0;
      read_word1 <= '0;
    end else begin
      read_word0 <= read_data0;
      read_word1 <= read_data1;
    end
  end

  // Select the sample and split off its valid flag
  assign bank_word = bank2 ? read_word1 : read_word0;
  assign memory_sample = half2 ? bank_word[15:0] : bank_word[31:16];
  assign chosen = from_staging2 ? staged2 : memory_sample;
  assign chosen_valid = in_range2 && (chosen[15:8] != INVALID_SAMPLE[15:8]);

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

  // Ports never meet on one word
  bank0_ports_apart: assert property (@(posedge clk)
    !(write_enable0 && read_enable0 && (write_address == read_address)));
  bank1_ports_apart: assert property (@(posedge clk)
    !(write_enable1 && read_enable1 && (write_address == read_address)));

endmodule
