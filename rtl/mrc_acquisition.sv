// Acquisition controller

module mrc_acquisition #(
  parameter int OFFSET_BITS = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        acq_enable,
  input  logic                        acq_start,
  input  logic [15:0]                 settle,
  input  logic                        parity,
  input  logic [23:0]                 reference_sample,
  input  logic                        reference_valid,
  input  logic [3:0][OFFSET_BITS-1:0] offset,
  output logic [3:0]                  offset_load,
  output logic [3:0][OFFSET_BITS-1:0] offset_value,
  output logic [3:0]                  loop_enable,
  output logic [3:0]                  mask,
  output logic                        symbol_phase,
  output logic                        suppress,
  output logic                        track,
  output logic                        weights_ready,
  output logic [2:0]                  state_code,
  output logic [3:0]                  found,
  output logic                        sweep_start,
  output logic                        sweep_cancel,
  output logic [1:0]                  sweep_channel,
  input  logic                        sweep_active,
  input  logic [OFFSET_BITS-1:0]      sweep_offset,
  input  logic                        sweep_done,
  input  logic                        sweep_found,
  input  logic [OFFSET_BITS-1:0]      sweep_best,
  input  logic                        engine_update,
  input  logic                        engine_no_channel,
  input  logic [3:0]                  above_floor,
  input  logic [3:0][31:0]            power
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SEARCH = 3'd1,
    REBASE = 3'd2,
    PHASE  = 3'd3,
    CLOSE  = 3'd4,
    TRACK  = 3'd5,
    FADE   = 3'd6,
    MOVE   = 3'd7
  } state_t;

  localparam logic [OFFSET_BITS-1:0] OFFSET_MAX    = '1;
  localparam logic [OFFSET_BITS-1:0] OFFSET_MIDDLE = OFFSET_BITS'(1 << (OFFSET_BITS - 1));

  state_t                        state;
  logic [1:0]                    pass;
  logic signed [OFFSET_BITS:0]   relative [1:3];
  logic [19:0]                   counter;
  logic [19:0]                   wait_load;
  logic                          wait_over;
  logic [22:0]                   parity_sum [2];
  logic [1:0]                    lead;
  logic [1:0]                    current;
  logic                          joining;
  logic                          round_found;
  logic                          raised;
  logic [OFFSET_BITS-1:0]        extreme;
  logic signed [OFFSET_BITS:0]   rebase_min;
  logic signed [OFFSET_BITS:0]   rebase_max;
  logic [3:0]                    missing;
  logic [3:0]                    found_now;
  logic [2:0]                    next_in_pass;
  logic [2:0]                    first_in_pass;
  logic [2:0]                    next_missing;
  logic [2:0]                    first_missing;
  logic [2:0]                    next_close;
  logic [OFFSET_BITS-1:0]        pass_offset;
  logic [1:0]                    test_channel;
  logic signed [OFFSET_BITS:0]   test_relative;
  logic signed [OFFSET_BITS:0]   test_min;
  logic signed [OFFSET_BITS:0]   test_max;
  logic signed [OFFSET_BITS+1:0] test_above_min;
  logic signed [OFFSET_BITS+1:0] test_below_max;
  logic                          test_keep;
  logic [3:0][OFFSET_BITS-1:0]   extreme_key;
  logic [1:0][OFFSET_BITS-1:0]   pair_key;
  logic [OFFSET_BITS-1:0]        largest_key;
  logic [11:0]                   folded_i;
  logic [11:0]                   folded_q;
  logic [3:0]                    candidates;
  logic [1:0][31:0]              pair_power;
  logic [1:0][1:0]               pair_index;
  logic [1:0]                    pair_valid;
  logic [1:0]                    strongest;
  logic [1:0][31:0]              pair_power_next;
  logic [1:0][1:0]               pair_index_next;
  logic [1:0]                    pair_valid_next;
  logic                          pair_clk;
  logic                          busy;
  logic [1:0]                    track_updates;
  logic [OFFSET_BITS-1:0]        suppress_count;
  logic [OFFSET_BITS-1:0]        raise_shift;
  logic                          shift_odd;
  logic                          state_clk;

  // Lowest channel of a set, with a valid flag in bit 2
  function automatic logic [2:0] lowest(input logic [3:0] set);
    lowest = 3'b000;
    for (int k = 3; k >= 0; k--) begin
      if (set[k]) begin
        lowest = {1'b1, 2'(k)};
      end
    end
  endfunction

  // Channels above a channel index
  function automatic logic [3:0] above(input logic [1:0] channel);
    above = 4'b1110 << channel;
  endfunction

  assign state_code = state;
  assign track      = (state == TRACK);

  // Load engine weights from the third update in TRACK on
  // The ten-block window that an update reads can reach 22,531 cycles back
  // from its start, so the first two updates decided in TRACK may still see
  // sums from before the loops closed and the mask filled.
  assign weights_ready = (state == TRACK) && (track_updates == 2'd2);

  // Suppress writes through a move, and after a move towards raised through
  // cycle V0 + shift, so that the first sample written after it lies at
  // least two samples after the last one before it, whatever the parity of
  // the shift
  assign suppress = (state == MOVE) || (suppress_count != '0);
  assign raise_shift = OFFSET_MAX - extreme;

  // A move shifts every kept channel by OFFSET_MAX - extreme towards raised
  // (the complement of extreme, odd when extreme is even) or by extreme
  // towards based. An odd shift carries every symbol's samples to the other
  // cycle parity, so the symbol phase toggles with it.
  assign shift_odd = (extreme[0] == raised);

  // Pick the next sweep
  assign found_now     = found | ({3'b000, sweep_found} << sweep_channel);
  assign next_in_pass  = lowest(~found_now & above(sweep_channel));
  assign first_in_pass = lowest(~found_now & 4'b1110);
  assign missing       = ~found & 4'b1110;
  assign next_missing  = lowest(missing & above(sweep_channel));
  assign first_missing = lowest(missing);
  assign next_close    = lowest(found & ~(4'b0001 << lead) & ((current == lead) ? 4'b1111 : above(current)));

  always_comb begin
    case (pass)
      2'd0:    pass_offset = OFFSET_MIDDLE;
      2'd1:    pass_offset = OFFSET_MAX;
      default: pass_offset = '0;
    endcase
  end

  // Wait 16 x SETTLE cycles, at least one
  assign wait_load = {settle, 4'd0};
  assign wait_over = (counter[19:1] == 19'd0);

  // Test one found channel per REBASE cycle against the spread
  assign test_channel = counter[1:0] + 2'd1;

  always_comb begin
    case (counter[1:0])
      2'd0:    test_relative = relative[1];
      2'd1:    test_relative = relative[2];
      default: test_relative = relative[3];
    endcase
  end

  // The kept spread is within the offset range already, so the new one is
  // when r lies within that range of both ends
  assign test_min       = (test_relative < rebase_min) ? test_relative : rebase_min;
  assign test_max       = (test_relative > rebase_max) ? test_relative : rebase_max;
  assign test_above_min = (OFFSET_BITS+2)'(test_relative) - (OFFSET_BITS+2)'(rebase_min);
  assign test_below_max = (OFFSET_BITS+2)'(rebase_max) - (OFFSET_BITS+2)'(test_relative);
  assign test_keep      = found[test_channel] && (test_above_min <= $signed({2'b00, OFFSET_MAX}))
                       && (test_below_max <= $signed({2'b00, OFFSET_MAX}));

  // Find the kept channels' largest offset, or their smallest as the
  // largest complement, in a two-level tree
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      extreme_key[k] = found[k] ? (raised ? ~offset[k] : offset[k]) : '0;
    end
    for (int p = 0; p < 2; p++) begin
      pair_key[p] = (extreme_key[2 * p + 1] > extreme_key[2 * p]) ? extreme_key[2 * p + 1] : extreme_key[2 * p];
    end
    largest_key = (pair_key[1] > pair_key[0]) ? pair_key[1] : pair_key[0];
  end

  // Drive the offset port registers
  always_comb begin
    offset_load  = '0;
    offset_value = offset;
    if ((state == REBASE) && (counter[1:0] == 2'd3)) begin
      offset_load     = 4'b1111;
      offset_value[0] = OFFSET_BITS'(-rebase_min);
      for (int k = 1; k < 4; k++) begin
        offset_value[k] = found[k] ? OFFSET_BITS'(relative[k] - rebase_min) : '0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if ((state == MOVE) && (counter[4:0] == 5'd1) && found[k]) begin
        offset_load[k]  = 1'b1;
        offset_value[k] = raised ? offset[k] - extreme : offset[k] + (OFFSET_MAX - extreme);
      end
      if (sweep_active && (sweep_channel == 2'(k)) && ((state == SEARCH) || (state == TRACK))) begin
        offset_load[k]  = 1'b1;
        offset_value[k] = ((state == TRACK) && sweep_done && sweep_found) ? sweep_best : sweep_offset;
      end
      if ((state == SEARCH) && sweep_start && (k == 0)) begin
        offset_load[k]  = 1'b1;
        offset_value[k] = pass_offset;
      end
    end
  end

  // Stop the correlator when acquisition stops or fades
  assign sweep_cancel = !acq_enable || ((state == TRACK) && engine_update && engine_no_channel);

  // Rank the leading-channel candidates by power in two registered stages
  assign candidates = (state == FADE) ? (found & above_floor) : found;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (candidates[2 * p + 1] && (!candidates[2 * p] || ($signed(power[2 * p + 1]) > $signed(power[2 * p])))) begin
        pair_power_next[p] = power[2 * p + 1];
        pair_index_next[p] = 2'(2 * p + 1);
      end else begin
        pair_power_next[p] = power[2 * p];
        pair_index_next[p] = 2'(2 * p);
      end
      pair_valid_next[p] = candidates[2 * p] || candidates[2 * p + 1];
    end
  end

  // Power and the found set move once an engine period, so the first
  // stage is clocked only when its next value differs
  mrc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((pair_power_next != pair_power) || (pair_index_next != pair_index) || (pair_valid_next != pair_valid)
                  || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_power <= '0;
      pair_index <= '0;
      pair_valid <= '0;
    end else begin
      pair_power <= pair_power_next;
      pair_index <= pair_index_next;
      pair_valid <= pair_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strongest <= '0;
    end else begin
      if (pair_valid[1] && (!pair_valid[0] || ($signed(pair_power[1]) > $signed(pair_power[0])))) begin
        strongest <= pair_index[1];
      end else begin
        strongest <= pair_index[0];
      end
    end
  end

  // Fold channel 0's sample for abs(I) + abs(Q); the sign bits are added
  // back as carries in the sum
  assign folded_i = reference_sample[23:12] ^ {12{reference_sample[23]}};
  assign folded_q = reference_sample[11:0] ^ {12{reference_sample[11]}};

  // The state registers hold while idle, while tracking between sweeps and
  // joins, and while a fade waits for the engine, so their clock stops there
  always_comb begin
    case (state)
      IDLE:    busy = 1'b0;
      TRACK:   busy = engine_update || sweep_done || joining;
      FADE:    busy = engine_update;
      default: busy = 1'b1;
    endcase
  end

  mrc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (busy || acq_start || sweep_start || (!acq_enable && (state != IDLE)) || (suppress_count != '0)
                  || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Step the states
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      found         <= '0;
      pass          <= '0;
      relative      <= '{default: '0};
      counter       <= '0;
      parity_sum    <= '{default: '0};
      symbol_phase  <= 1'b0;
      mask          <= '0;
      loop_enable   <= '0;
      lead          <= '0;
      current       <= '0;
      joining       <= 1'b0;
      round_found   <= 1'b0;
      raised        <= 1'b0;
      extreme       <= '0;
      rebase_min    <= '0;
      rebase_max    <= '0;
      sweep_start   <= 1'b0;
      sweep_channel <= '0;
      track_updates <= '0;
      suppress_count <= '0;
    end else begin
      sweep_start <= 1'b0;

      if (suppress_count != '0) begin
        suppress_count <= suppress_count - 1'b1;
      end

      if (acq_start) begin
        // Start a new acquisition with the first sweep of pass 0
        state         <= SEARCH;
        found         <= 4'b0001;
        pass          <= 2'd0;
        mask          <= '0;
        loop_enable   <= '0;
        joining       <= 1'b0;
        raised        <= 1'b0;
        sweep_start   <= 1'b1;
        sweep_channel <= 2'd1;
        suppress_count <= '0;
      end else if (!acq_enable) begin
        state          <= IDLE;
        mask           <= '0;
        loop_enable    <= '0;
        suppress_count <= '0;
      end else begin
        case (state)
          SEARCH: begin
            if (sweep_done) begin
              if (sweep_found) begin
                found[sweep_channel]    <= 1'b1;
                relative[sweep_channel] <= $signed({1'b0, sweep_best}) - $signed({1'b0, pass_offset});
              end
              if (next_in_pass[2]) begin
                sweep_start   <= 1'b1;
                sweep_channel <= next_in_pass[1:0];
              end else if ((pass != 2'd2) && first_in_pass[2]) begin
                pass          <= pass + 2'd1;
                sweep_start   <= 1'b1;
                sweep_channel <= first_in_pass[1:0];
              end else begin
                state      <= REBASE;
                counter    <= '0;
                rebase_min <= '0;
                rebase_max <= '0;
              end
            end
          end

          REBASE: begin
            counter <= counter + 20'd1;
            if (counter[1:0] == 2'd3) begin
              state         <= PHASE;
              counter       <= '0;
              parity_sum[0] <= '0;
              parity_sum[1] <= '0;
            end else if (test_keep) begin
              rebase_min <= test_min;
              rebase_max <= test_max;
            end else begin
              found[test_channel] <= 1'b0;
            end
          end

          // A sample in the input register at n is in the combined sum at n + 1
          PHASE: begin
            counter <= counter + 20'd1;
            if ((counter >= 20'd64) && (counter <= 20'd2111) && reference_valid) begin
              parity_sum[!parity] <= parity_sum[!parity] + {11'd0, folded_i} + {11'd0, folded_q}
                                   + {22'd0, reference_sample[23]} + {22'd0, reference_sample[11]};
            end
            if (counter == 20'd2112) begin
              symbol_phase <= (parity_sum[1] > parity_sum[0]);
              state        <= CLOSE;
              lead         <= 2'd0;
              current      <= 2'd0;
              joining      <= 1'b0;
              loop_enable  <= 4'b0001;
              mask         <= 4'b0001;
              counter      <= wait_load;
            end
          end

          CLOSE: begin
            if (!wait_over) begin
              counter <= counter - 20'd1;
            end else begin
              if (joining) begin
                mask[current] <= 1'b1;
              end
              if (next_close[2]) begin
                loop_enable[next_close[1:0]] <= 1'b1;
                current                      <= next_close[1:0];
                joining                      <= 1'b1;
                counter                      <= wait_load;
              end else begin
                state         <= TRACK;
                joining       <= 1'b0;
                round_found   <= 1'b0;
                track_updates <= '0;
                if (first_missing[2]) begin
                  sweep_start   <= 1'b1;
                  sweep_channel <= first_missing[1:0];
                end
              end
            end
          end

          TRACK: begin
            if (engine_update && (track_updates != 2'd2)) begin
              track_updates <= track_updates + 2'd1;
            end
            if (engine_update && engine_no_channel) begin
              state       <= FADE;
              loop_enable <= '0;
              mask        <= '0;
              joining     <= 1'b0;
            end else if (sweep_done) begin
              if (sweep_found) begin
                found[sweep_channel]       <= 1'b1;
                loop_enable[sweep_channel] <= 1'b1;
                current                    <= sweep_channel;
                joining                    <= 1'b1;
                round_found                <= 1'b1;
                counter                    <= wait_load;
              end else if (next_missing[2]) begin
                sweep_start   <= 1'b1;
                sweep_channel <= next_missing[1:0];
              end else if (round_found || ((missing & above_floor) == 4'b0000)) begin
                // Sweep again without a move while no missing channel is
                // above the power floor, since a move skips or suppresses
                // symbols and cannot find a channel without signal
                round_found   <= 1'b0;
                sweep_start   <= 1'b1;
                sweep_channel <= first_missing[1:0];
              end else begin
                state       <= MOVE;
                counter     <= '0;
                loop_enable <= '0;
                mask        <= '0;
              end
            end else if (joining) begin
              if (!wait_over) begin
                counter <= counter - 20'd1;
              end else begin
                mask[current] <= 1'b1;
                joining       <= 1'b0;
                if (next_missing[2]) begin
                  sweep_start   <= 1'b1;
                  sweep_channel <= next_missing[1:0];
                end else if (first_missing[2]) begin
                  round_found   <= 1'b0;
                  sweep_start   <= 1'b1;
                  sweep_channel <= first_missing[1:0];
                end
              end
            end
          end

          MOVE: begin
            counter <= counter + 20'd1;
            if (counter[4:0] == 5'd0) begin
              extreme <= raised ? ~largest_key : largest_key;
            end
            if (counter[4:0] == 5'd1) begin
              raised <= !raised;
              if (shift_odd) begin
                symbol_phase <= !symbol_phase;
              end
              if (!raised && (raise_shift > OFFSET_BITS'(1))) begin
                suppress_count <= raise_shift - OFFSET_BITS'(1);
              end
            end
            if (counter[4:0] == 5'd31) begin
              state       <= CLOSE;
              lead        <= strongest;
              current     <= strongest;
              joining     <= 1'b0;
              loop_enable <= 4'b0001 << strongest;
              mask        <= 4'b0001 << strongest;
              counter     <= wait_load;
            end
          end

          FADE: begin
            if (engine_update && ((found & above_floor) != 4'b0000)) begin
              state       <= CLOSE;
              lead        <= strongest;
              current     <= strongest;
              joining     <= 1'b0;
              loop_enable <= 4'b0001 << strongest;
              mask        <= 4'b0001 << strongest;
              counter     <= wait_load;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Check that sweeps run only where the controller follows them
  sweep_owned: assert property (@(posedge clk) sweep_done |-> ((state == SEARCH) || (state == TRACK)));
  lead_is_kept: assert property (@(posedge clk) ((state == CLOSE) && !$stable(state)) |-> found[lead]);

endmodule
