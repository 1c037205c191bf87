number,draw,verdict,run,change
0,all,caught,test=steps,"rtl/mrc_align_buffer.sv:221: 'chosen[15:8] != INVALID_SAMPLE[15:8]' stuck at 0 in 'in_range2 && (chosen[15:8] != INVALID_SAMPLE[15:8])', in the logic of u_align_buffer.chosen_valid"
1,all,caught,test=loops_high,"rtl/mrc_accumulators.sv:78: u_accumulators.error_i_raw[9] stuck at 0 (Yosys's $add, pin Y, bit 9 of 13)"
2,all,caught,test=weights,"rtl/mrc_weight_multiply.sv:76: bit 6 of a constant inverted in '25'(i_by_q) + 25'(q_by_i) + HALF', in the logic of u_weight_multiply.sum_q (Yosys's $add, pin B, bit 6 of 11)"
3,all,caught,test=steps,"rtl/mrc_rotator.sv:60: u_rotator.sum_i[4] inverted (Yosys's $add, pin Y, bit 11 of 19)"
4,all,caught,test=steps,"rtl/mrc_loop_filter.sv:117: u_loop_filter.accumulator[20] inverted (Yosys's $aldff, pin Q, bit 20 of 32)"
5,all,caught,test=loops_high,"rtl/mrc_window_sum.sv:40: bit 10 of 'window + block_sum' stuck at 1, in the logic of u_accumulators.u_error_q.window (Yosys's $add, pin Y, bit 10 of 32)"
6,all,caught,test=steps,"rtl/mrc_phase_detector.sv:45: u_phase_detector.line_i[3] inverted (Yosys's $aldff, pin Q, bit 3 of 12)"
7,all,caught,test=loops_high,"rtl/mrc_nco.sv:26: u_nco.phase[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 32)"
8,all,caught,test=steps,"rtl/mrc_sincos_table.sv:19: u_sincos_table.cosine_magnitude[3] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 3 of 11)"
9,all,caught,test=loops_high,rtl/mrc_clock_gate.sv:10: u_accumulators.u_block_gate.clk stuck at 1 at pin CLK of u_accumulators.u_block_gate.u_cell
10,all,caught,test=reset_async,rtl/mrc_sram_2p_256x32.sv:16: u_align_buffer.staging1[15] stuck at 1 at pin A_DIN of u_align_buffer.u_bank0.u_macro
11,all,caught,test=steps,"rtl/mrc_input_register.sv:23: u_input_register.adc_valid inverted as the condition of 'sample <= {stored_i, adc_q};', in the logic of u_input_register.sample"
12,all,caught,test=offsets,"rtl/mrc_align_buffer.sv:133: the arm '2'd1: staged = staging1;' is never taken, in the logic of u_align_buffer.staged (Yosys's $pmux, pin S, bit 1 of 3)"
13,all,caught,test=steps,"rtl/mrc_weight_multiply.sv:47: u_weight_multiply.weight_q[9] inverted (Yosys's $aldff, pin Q, bit 9 of 12)"
14,all,caught,test=reset_test,rtl/mrc_weight_multiply.sv:58: u_weight_multiply.product_valid is never reset
15,all,caught,test=loops_high,rtl/mrc_accumulators.sv:132: u_accumulators.u_snapshot_gate.enable stuck at 0
16,all,caught,test=loops_high,"rtl/mrc_accumulators.sv:112: u_accumulators.valid1 stuck at 0 as the condition of 'valid1 ? error_q1 : 13'sd0', in the logic of u_accumulators.error_q_term"
17,all,caught,test=loops_high,"rtl/mrc_accumulators.sv:73: 'started && (cycle_count == 11'd3)' stuck at 0, in the logic of u_accumulators.snapshot_load"
18,all,caught,test=weights,"rtl/mrc_window_sum.sv:29: u_accumulators.u_power.history[247] inverted (Yosys's $aldff, pin Q, bit 23 of 32)"
19,all,caught,test=loops_high,"rtl/mrc_window_sum.sv:29: u_accumulators.u_power.history[156] inverted (Yosys's $aldff, pin Q, bit 28 of 32)"
20,all,caught,test=loops_high,rtl/mrc_accumulators.sv:72: u_accumulators.u_error_i.close stuck at 1
21,all,survived,,"rtl/mrc_loop_filter.sv:76: 'error != 13'sd0' stuck at 1 in '(error != 13'sd0) || (error_history != 2'b00)', in the logic of u_loop_filter.u_filter_gate.enable"
22,all,survived,,rtl/mrc_accumulators.sv:85: u_accumulators.valid1 is never reset
23,all,equivalent,,rtl/mrc_accumulators.sv:85: u_accumulators.error_i1 is never reset
24,all,caught,test=reset_async,rtl/mrc_align_buffer.sv:142: u_align_buffer.next_in_range inverted
25,all,caught,test=reset_test,rtl/mrc_weight_multiply.sv:78: u_weight_multiply.wsample is never reset
26,all,caught,test=loops_high,"rtl/mrc_window_sum.sv:40: bit 17 of 'window + block_sum' inverted in 'window + block_sum - history[DEPTH-1]', in the logic of u_accumulators.u_power.window (Yosys's $sub, pin A, bit 17 of 32)"
27,all,set aside,,rtl/mrc_align_buffer.sv:109: u_align_buffer.write_address is never reset
28,all,survived,,rtl/mrc_loop_filter.sv:66: u_loop_filter.error_history is never reset
29,all,caught,test=steps,"rtl/mrc_weight_multiply.sv:58: u_weight_multiply.q_by_i[18] stuck at 0 (Yosys's $aldff, pin Q, bit 18 of 24)"
30,all,equivalent,,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_i is never reset
31,all,survived,,rtl/mrc_accumulators.sv:102: u_accumulators.error_i_term is never reset
32,all,caught,test=steps,"rtl/mrc_phase_detector.sv:78: 'symbol && enable' stuck at 1, in the logic of u_phase_detector.error"
90,control,caught,test=reset_test,rtl/mrc_rotator.sv:65: u_rotator.rotated_valid is never reset
91,control,caught,test=steps,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_valid[1] inverted
92,control,caught,test=steps,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_valid[4] inverted
93,control,survived,,"rtl/mrc_align_buffer.sv:142: 'delay_offset <= next_write_index' stuck at 1 in 'next_filled || (delay_offset <= next_write_index)', in the logic of u_align_buffer.next_in_range"
94,control,caught,test=reset_test,rtl/mrc_align_buffer.sv:180: u_align_buffer.in_range2 is never reset
95,control,survived,,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_valid[0] stuck at 1
96,control,caught,test=steps,"rtl/mrc_align_buffer.sv:221: 'chosen[15:8] != INVALID_SAMPLE[15:8]' stuck at 1, in the logic of u_align_buffer.chosen_valid"
97,control,caught,test=loops_high,rtl/mrc_accumulators.sv:58: u_accumulators.started stuck at 0
98,control,equivalent,,"rtl/mrc_loop_filter.sv:46: u_accumulators.u_error_i.rst_n stuck at 0 in '!rst_n', in the logic of u_loop_filter.u_gain_gate.enable"
99,control,caught,test=steps,"rtl/mrc_phase_detector.sv:64: u_phase_detector.decision_valid_reg stuck at 1 in 'decision_valid_reg && line_valid[DEPTH-1]', in the logic of u_accumulators.symbol"
100,control,caught,test=steps,rtl/mrc_align_buffer.sv:221: u_align_buffer.chosen_valid stuck at 1
101,control,caught,test=loops_high,"rtl/mrc_accumulators.sv:72: u_accumulators.started stuck at 0 in 'started && (cycle_count == 11'd2)', in the logic of u_accumulators.u_error_i.close"
102,control,caught,test=reset_test,rtl/mrc_rotator.sv:43: u_rotator.product_valid is never reset
103,control,caught,test=loops_high,"rtl/mrc_accumulators.sv:179: 'stat_next != stat' stuck at 0, in the logic of u_accumulators.u_stat_gate.enable"
104,control,caught,test=steps,rtl/mrc_weight_multiply.sv:78: u_weight_multiply.wsample_valid stuck at 1
105,control,caught,test=steps,rtl/mrc_rotator.sv:30: u_rotator.sample_valid stuck at 0
106,control,survived,,"rtl/mrc_align_buffer.sv:152: u_align_buffer.next_read_index[9] stuck at 0 in '!next_read_index[9]', in the logic of u_align_buffer.read_enable0"
107,control,caught,test=reset_async,"rtl/mrc_align_buffer.sv:152: u_align_buffer.next_from_staging inverted in '!next_from_staging', in the logic of u_align_buffer.read_enable0"
108,control,caught,test=steps,"rtl/mrc_weight_multiply.sv:41: 'weight != {weight_i, weight_q}' inverted, in the logic of u_weight_multiply.u_weight_gate.enable"
109,control,caught,test=loops_high,"rtl/mrc_accumulators.sv:132: '!rst_n' inverted in 'snapshot_load || !rst_n', in the logic of u_accumulators.u_snapshot_gate.enable"
110,control,caught,test=reset_async,rtl/mrc_align_buffer.sv:109: u_align_buffer.write_enable1 stuck at 1
