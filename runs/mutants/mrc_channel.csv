number,draw,verdict,run,change
0,all,caught,test=steps,"rtl/mrc_align_buffer.sv:178: 'chosen[15:8] != INVALID_SAMPLE[15:8]' stuck at 0 in 'in_range2 && (chosen[15:8] != INVALID_SAMPLE[15:8])', in the logic of u_align_buffer.chosen_valid"
1,all,caught,test=loops_high,"rtl/mrc_accumulators.sv:76: u_accumulators.error_i_raw[9] stuck at 0 (Yosys's $add, pin Y, bit 9 of 13)"
2,all,caught,test=weights,"rtl/mrc_weight_multiply.sv:66: bit 6 of a constant inverted in '25'(i_by_q) + 25'(q_by_i) + HALF', in the logic of u_weight_multiply.sum_q (Yosys's $add, pin B, bit 6 of 11)"
3,all,caught,test=steps,"rtl/mrc_rotator.sv:60: u_rotator.sum_i[4] inverted (Yosys's $add, pin Y, bit 11 of 19)"
4,all,caught,test=loops_high,"rtl/mrc_loop_filter.sv:40: u_loop_filter.kp[5] stuck at 0 (Yosys's $aldff, pin Q, bit 5 of 16)"
5,all,caught,test=loops_high,"rtl/mrc_window_sum.sv:40: bit 10 of 'window + block_sum' stuck at 1, in the logic of u_accumulators.u_error_q.window (Yosys's $add, pin Y, bit 10 of 32)"
6,all,caught,test=steps,"rtl/mrc_phase_detector.sv:45: u_phase_detector.line_i[3] inverted (Yosys's $aldff, pin Q, bit 3 of 12)"
7,all,caught,test=loops_high,rtl/mrc_clock_gate.sv:10: u_accumulators.u_block_gate.clk stuck at 1 at pin CLK of u_accumulators.u_block_gate.u_cell
8,all,caught,test=loops_high,"rtl/mrc_nco.sv:26: u_nco.phase[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 32)"
9,all,caught,test=steps,"rtl/mrc_sincos_table.sv:19: u_sincos_table.cosine_magnitude[3] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 3 of 11)"
10,all,caught,test=reset_async,rtl/mrc_sram_2p_256x32.sv:16: u_align_buffer.staging1[15] stuck at 1 at pin A_DIN of u_align_buffer.u_bank0.u_macro
11,all,caught,test=steps,"rtl/mrc_input_register.sv:23: u_input_register.adc_valid inverted as the condition of 'sample <= {stored_i, adc_q};', in the logic of u_input_register.sample"
12,all,caught,test=offsets,"rtl/mrc_align_buffer.sv:108: the arm '2'd1: staged = staging1;' is never taken, in the logic of u_align_buffer.staged (Yosys's $pmux, pin S, bit 1 of 3)"
13,all,caught,test=loops_high,rtl/mrc_accumulators.sv:130: u_accumulators.u_snapshot_gate.enable stuck at 0
14,all,caught,test=reset_test,rtl/mrc_weight_multiply.sv:48: u_weight_multiply.product_valid is never reset
15,all,caught,test=loops_high,"rtl/mrc_accumulators.sv:110: u_accumulators.valid1 stuck at 0 as the condition of 'valid1 ? error_q1 : 13'sd0', in the logic of u_accumulators.error_q_term"
16,all,caught,test=loops_high,"rtl/mrc_accumulators.sv:71: 'started && (cycle_count == 11'd3)' stuck at 0, in the logic of u_accumulators.snapshot_load"
17,all,caught,test=weights,"rtl/mrc_window_sum.sv:29: u_accumulators.u_power.history[247] inverted (Yosys's $aldff, pin Q, bit 23 of 32)"
18,all,caught,test=loops_high,"rtl/mrc_window_sum.sv:29: u_accumulators.u_power.history[156] inverted (Yosys's $aldff, pin Q, bit 28 of 32)"
19,all,caught,test=loops_high,rtl/mrc_accumulators.sv:70: u_accumulators.u_error_i.close stuck at 1
20,all,survived,,rtl/mrc_accumulators.sv:83: u_accumulators.valid1 is never reset
21,all,equivalent,,rtl/mrc_accumulators.sv:83: u_accumulators.error_i1 is never reset
22,all,caught,test=reset_async,"rtl/mrc_align_buffer.sv:95: u_align_buffer.write_index[0] inverted in 'write_index[0] && write_index[9]', in the logic of u_align_buffer.write_enable1"
23,all,caught,test=reset_test,rtl/mrc_weight_multiply.sv:68: u_weight_multiply.wsample is never reset
24,all,caught,test=loops_high,"rtl/mrc_window_sum.sv:40: bit 17 of 'window + block_sum' inverted in 'window + block_sum - history[DEPTH-1]', in the logic of u_accumulators.u_power.window (Yosys's $sub, pin A, bit 17 of 32)"
25,all,caught,test=steps,"rtl/mrc_weight_multiply.sv:48: u_weight_multiply.q_by_i[18] stuck at 0 (Yosys's $aldff, pin Q, bit 18 of 24)"
26,all,equivalent,,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_i is never reset
27,all,survived,,rtl/mrc_accumulators.sv:100: u_accumulators.error_i_term is never reset
28,all,caught,test=steps,"rtl/mrc_phase_detector.sv:78: 'symbol && enable' stuck at 1, in the logic of u_phase_detector.error"
29,all,caught,test=reset_async,"rtl/mrc_align_buffer.sv:98: u_align_buffer.write_index[4] stuck at 1 in 'write_index - offset', in the logic of u_align_buffer.read_index (Yosys's $sub, pin A, bit 4 of 10)"
30,all,caught,test=steps,rtl/mrc_align_buffer.sv:99: u_align_buffer.from_staging inverted
31,all,equivalent,,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_i is never reset
32,all,survived,,"rtl/mrc_weight_multiply.sv:29: u_weight_multiply.sum_q[7] stuck at 0 in 'value < -15'sd2048', in the logic of u_weight_multiply.wsample (Yosys's $lt, pin A, bit 7 of 15)"
90,control,caught,test=reset_async,"rtl/mrc_align_buffer.sv:103: u_align_buffer.in_range stuck at 0 in 'in_range && !from_staging', in the logic of u_align_buffer.read_enable1"
91,control,caught,test=steps,rtl/mrc_align_buffer.sv:99: u_align_buffer.from_staging stuck at 0
92,control,caught,test=reset_test,rtl/mrc_rotator.sv:65: u_rotator.rotated_valid is never reset
93,control,caught,test=steps,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_valid[1] inverted
94,control,caught,test=steps,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_valid[4] inverted
95,control,caught,test=reset_test,rtl/mrc_align_buffer.sv:137: u_align_buffer.in_range2 is never reset
96,control,survived,,rtl/mrc_phase_detector.sv:45: u_phase_detector.line_valid[0] stuck at 1
97,control,caught,test=steps,"rtl/mrc_align_buffer.sv:178: 'chosen[15:8] != INVALID_SAMPLE[15:8]' stuck at 1, in the logic of u_align_buffer.chosen_valid"
98,control,caught,test=loops_high,rtl/mrc_accumulators.sv:56: u_accumulators.started stuck at 0
99,control,caught,test=reset_async,"rtl/mrc_align_buffer.sv:102: '!from_staging' inverted, in the logic of u_align_buffer.read_enable0"
100,control,caught,test=steps,"rtl/mrc_phase_detector.sv:64: u_phase_detector.decision_valid_reg stuck at 1 in 'decision_valid_reg && line_valid[DEPTH-1]', in the logic of u_accumulators.symbol"
101,control,caught,test=steps,rtl/mrc_align_buffer.sv:178: u_align_buffer.chosen_valid stuck at 1
102,control,caught,test=loops_high,"rtl/mrc_accumulators.sv:70: u_accumulators.started stuck at 0 in 'started && (cycle_count == 11'd2)', in the logic of u_accumulators.u_error_i.close"
103,control,caught,test=reset_test,rtl/mrc_rotator.sv:43: u_rotator.product_valid is never reset
104,control,caught,test=loops_high,"rtl/mrc_accumulators.sv:130: '!rst_n' inverted in 'snapshot_load || !rst_n', in the logic of u_accumulators.u_snapshot_gate.enable"
105,control,caught,test=steps,rtl/mrc_weight_multiply.sv:68: u_weight_multiply.wsample_valid stuck at 1
106,control,caught,test=steps,rtl/mrc_rotator.sv:30: u_rotator.sample_valid stuck at 0
107,control,caught,test=reset_async,"rtl/mrc_align_buffer.sv:73: u_align_buffer.filled stuck at 0 in 'filled <= 1'b1;', in the logic of u_align_buffer.filled"
108,control,caught,test=steps,"rtl/mrc_align_buffer.sv:100: 'offset <= write_index' stuck at 0 in 'filled || (offset <= write_index)', in the logic of u_align_buffer.in_range"
109,control,caught,test=loops_high,"rtl/mrc_accumulators.sv:70: 'cycle_count == 11'd2' stuck at 1, in the logic of u_accumulators.u_error_i.close"
