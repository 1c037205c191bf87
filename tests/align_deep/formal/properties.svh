  // Properties of the bank pins, as immediate assertions for the proof
  logic formal_past = 1'b0;
  logic formal_past2 = 1'b0;

  always @(posedge clk) begin
    formal_past <= 1'b1;
    formal_past2 <= formal_past;
  end

  always @(*) begin
    if (!formal_past) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    bank0_ports_apart: assert (!(write_enable0 && read_enable0 && (write_address == read_address)));
    bank1_ports_apart: assert (!(write_enable1 && read_enable1 && (write_address == read_address)));
    if (formal_past && $past(read_enable0)) begin
      bank0_read_kept: assert (!(write_enable0 && (write_address == $past(read_address))));
      bank0_read_spaced: assert (!read_enable0);
    end
    if (formal_past && $past(read_enable1)) begin
      bank1_read_kept: assert (!(write_enable1 && (write_address == $past(read_address))));
      bank1_read_spaced: assert (!read_enable1);
    end
    if (formal_past && read_enable0) begin
      bank0_written_before: assert (!($past(write_enable0) && ($past(write_address) == read_address)));
    end
    if (formal_past && read_enable1) begin
      bank1_written_before: assert (!($past(write_enable1) && ($past(write_address) == read_address)));
    end
    if (formal_past2 && load_word0) begin
      bank0_word_late: assert ($past(read_enable0, 2));
    end
    if (formal_past2 && load_word1) begin
      bank1_word_late: assert ($past(read_enable1, 2));
    end
  end

  // Hold the counters, the write pins and each read's index to what the
  // unit computed, which the induction cannot find alone
  always @(*) begin
    lead_two_ahead: assert (lead_index == write_index + 11'd2);
    write_pins: assert ((write_address == write_index[9:1])
                        && (write_enable0 == (write_index[0] && !write_index[10]))
                        && (write_enable1 == (write_index[0] && write_index[10])));
    read_copies: assert ((read_made0 == read_enable0) && (read_made1 == read_enable1));
    if (read_enable0) begin
      bank0_read_index: assert (((lead_index - 11'd1 - offset) == {1'b0, read_address, 1'b0}) && (offset >= 11'd4));
    end
    if (read_enable1) begin
      bank1_read_index: assert (((lead_index - 11'd1 - offset) == {1'b1, read_address, 1'b0}) && (offset >= 11'd4));
    end
  end

endmodule
