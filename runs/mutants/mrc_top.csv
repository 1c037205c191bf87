number,draw,verdict,run,change
0,all,caught,test=offsets,"rtl/mrc_sincos_table.sv:287: u_channel3.u_sincos_table.sine[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 11)"
1,all,caught,test=threshold,"rtl/mrc_acquisition.sv:300: bit 1 of a constant inverted in 'if (acq_start) begin', in the logic of u_acquisition.pass (Yosys's $mux, pin B, bit 1 of 2)"
2,all,survived,,rtl/mrc_weight_engine.sv:235: u_weight_engine.operand_b is never reset
3,all,caught,test=threshold,"rtl/mrc_correlator_lag.sv:80: u_correlator.g_lag[11].u_lag.metric[8] stuck at 1 in 'metric <= metric_in;', in the logic of u_correlator.g_lag[10].u_lag.metric (Yosys's $mux, pin B, bit 8 of 10)"
4,all,equivalent,,"rtl/mrc_register_port.sv:113: u_register_port.request_level stuck at 1 in 'if (!core_ready) begin', in the logic of u_register_port.request_level"
5,all,caught,test=weights,"rtl/mrc_register_file.sv:229: u_register_file.weight_writable inverted in 'weight_writable && access_address == 8'h14 + 8'(channel)', in the logic of u_register_file.g_channel[1].weight_i_write"
6,all,caught,test=bursts,"rtl/mrc_align_buffer.sv:82: bit 7 of a constant inverted in 'write_index == 10'd1023', in the logic of u_channel3.u_align_buffer.next_filled (Yosys's $eq, pin B, bit 7 of 10)"
7,all,caught,test=offsets,"rtl/mrc_weight_multiply.sv:47: u_channel2.u_weight_multiply.weight_i[8] inverted (Yosys's $aldff, pin Q, bit 8 of 12)"
8,all,caught,test=steps,"rtl/mrc_loop_filter.sv:111: bit 28 of the value after 'control_next = saturate(34'(MINIMUM) + 34'(proportional_step));' inverted, in the logic of u_channel1.u_loop_filter.control_next (Yosys's $mux, pin Y, bit 28 of 32)"
9,all,caught,test=workload,"rtl/mrc_accumulators.sv:78: u_channel2.u_accumulators.sample_i[6] stuck at 0 in '-sample_i', in the logic of u_channel2.u_accumulators.error_i_raw (Yosys's $neg, pin A, bit 6 of 12)"
10,all,equivalent,,rtl/mrc_clock_gate.sv:10: u_acquisition.u_pair_gate.enable stuck at 1 at pin GATE of u_acquisition.u_pair_gate.u_cell
11,all,caught,test=weights,"rtl/mrc_window_sum.sv:29: u_channel3.u_accumulators.u_power.history[269] stuck at 1 (Yosys's $aldff, pin Q, bit 13 of 32)"
12,all,caught,test=threshold,"rtl/mrc_correlator.sv:139: u_correlator.reference_line[24] inverted (Yosys's $aldff, pin Q, bit 0 of 3)"
13,all,caught,test=steps,"rtl/mrc_output_buffer.sv:161: u_output_buffer.read_gray[9] stuck at 0 (Yosys's $aldff, pin Q, bit 9 of 10)"
14,all,caught,test=loops,"rtl/mrc_top.sv:363: '!acq_enable && !weight_auto' inverted as the condition of 'weight_next[k] = reg_weight[k];', in the logic of weight_next"
15,all,caught,test=steps,rtl/mrc_phase_detector.sv:32: u_channel0.u_phase_detector.enable stuck at 0
16,all,equivalent,,rtl/mrc_multiplier.sv:28: u_weight_engine.u_multiplier.half_product is never reset
17,all,equivalent,,rtl/mrc_combiner.sv:99: u_combiner.decision_valid is never reset
18,all,caught,test=loops,"rtl/mrc_divider.sv:42: u_weight_engine.u_divider.start stuck at 1 as the condition of 'end else if (start) begin', in the logic of u_weight_engine.u_divider.quotient"
19,all,caught,test=offsets,"rtl/mrc_rotator.sv:30: u_channel2.u_rotator.sample_q[1] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 8)"
20,all,caught,test=steps,rtl/mrc_reset_sync.sv:14: u_reset_core.stage1 stuck at 0
21,all,caught,test=stalls,rtl/mrc_sync.sv:15: u_output_buffer.u_dec_alive_sync.stage2 stuck at 1
22,all,caught,test=loops,"rtl/mrc_nco.sv:20: bit 1 of a constant inverted in 'frequency = 32'h8000_0000;', in the logic of u_channel2.u_nco.frequency (Yosys's $mux, pin B, bit 1 of 2)"
23,all,caught,test=bursts,"rtl/mrc_input_register.sv:23: bit 12 of a constant inverted in 'sample <= {stored_i, adc_q};', in the logic of u_channel2.u_input_register.sample (Yosys's $mux, pin A, bit 12 of 16)"
24,all,caught,test=offsets,rtl/mrc_sram_2p_256x32.sv:16: u_channel0.u_accumulators.u_block_gate.clk stuck at 1 at pin B_CLK of u_channel1.u_align_buffer.u_bank0.u_macro
25,all,caught,test=weights,rtl/mrc_weight_engine.sv:79: u_weight_engine.launch inverted
26,all,caught,test=loops,"rtl/mrc_weight_engine.sv:323: bit 12 of the value after 'if (!divider_busy) begin' inverted in 'if (!divider_busy) begin', in the logic of u_weight_engine.gain (Yosys's $mux, pin B, bit 12 of 32)"
27,all,survived,,rtl/mrc_weight_engine.sv:145: u_weight_engine.power is never reset
28,all,equivalent,,rtl/mrc_align_buffer.sv:180: u_channel0.u_align_buffer.from_staging2 is never reset
29,all,caught,test=threshold,"rtl/mrc_correlator_lag.sv:42: '!flip_ii && !flip_qq' stuck at 1, in the logic of u_correlator.g_lag[10].u_lag.term_i"
30,all,survived,,"rtl/mrc_weight_engine.sv:264: u_weight_engine.no_channel inverted in 'if (last_channel && weighting) begin', in the logic of u_weight_engine.no_channel"
31,all,caught,test=bursts,"rtl/mrc_sincos_table.sv:293: bit 0 of '-$signed({1'b0, cosine_magnitude})' stuck at 1, in the logic of u_channel0.u_sincos_table.cosine (Yosys's $neg, pin Y, bit 0 of 11)"
32,all,caught,test=search,"rtl/mrc_register_file.sv:100: u_register_file.write_strobe stuck at 0 in 'write_strobe && access_address == ADDRESS_CONTROL', in the logic of u_register_file.acq_stop"
33,all,caught,test=threshold,"rtl/mrc_correlator_lag.sv:58: u_correlator.g_lag[8].u_lag.sum_q[1] inverted in 'restart ? 8'd0 : sum_q', in the logic of u_correlator.g_lag[8].u_lag.base_q (Yosys's $mux, pin A, bit 1 of 8)"
34,all,caught,test=steps,rtl/mrc_output_buffer.sv:150: u_output_buffer.head_load inverted
90,control,caught,test=threshold,"rtl/mrc_acquisition.sv:355: u_acquisition.symbol_phase stuck at 1 in 'PHASE: begin', in the logic of u_acquisition.symbol_phase"
91,control,caught,test=weights,"rtl/mrc_divider.sv:59: 'count != 6'd1' stuck at 1 in 'if (overflow_test) begin', in the logic of u_weight_engine.u_divider.busy"
92,control,caught,test=weights,"rtl/mrc_weight_engine.sv:377: 'phase == WEIGHT_WAIT_I' inverted, in the logic of u_weight_engine.write_i"
93,control,caught,test=search,"rtl/mrc_acquisition.sv:450: 'counter[4:0] == 5'd31' stuck at 0 as the condition of 'if (counter[4:0] == 5'd31) begin', in the logic of u_acquisition.mask"
94,control,caught,test=reset_reg,"rtl/mrc_weight_engine.sv:129: u_acquisition.engine_update stuck at 1 as the condition of 'fade <= no_channel;', in the logic of u_weight_engine.fade"
95,control,caught,test=workload,"rtl/mrc_acquisition.sv:157: 'found[test_channel]' inverted, in the logic of u_acquisition.test_keep"
96,control,equivalent,,"rtl/mrc_combiner.sv:47: 'stat[k] != window_stat[k]' stuck at 1, in the logic of u_combiner.g_stat[2].u_stat_gate.enable"
97,control,equivalent,,"rtl/mrc_accumulators.sv:179: 'stat_next != stat' stuck at 1, in the logic of u_channel2.u_accumulators.u_stat_gate.enable"
98,control,caught,test=offsets,rtl/mrc_rotator.sv:65: u_channel2.u_rotator.rotated_valid inverted
99,control,caught,test=workload,"rtl/mrc_correlator.sv:81: the value after 'end else if (start) begin' inverted in 'active <= 1'b0;', in the logic of u_correlator.have_previous"
100,control,caught,test=workload,"rtl/mrc_acquisition.sv:319: u_acquisition.sweep_found inverted as the condition of 'if (sweep_found) begin', in the logic of u_acquisition.relative"
101,control,caught,test=weights,"rtl/mrc_register_file.sv:218: '!weight_auto' stuck at 1 in 'write_strobe && !acq_enable && !weight_auto', in the logic of u_register_file.weight_writable"
102,control,caught,test=offsets,rtl/mrc_align_buffer.sv:141: u_channel1.u_align_buffer.next_from_staging inverted
103,control,caught,test=offsets,"rtl/mrc_register_file.sv:234: u_register_file.resetting inverted in 'resetting || acq_stop', in the logic of u_register_file.g_channel[3].u_offset_gate.enable"
104,control,equivalent,,"rtl/mrc_weight_engine.sv:139: '!rst_n' stuck at 0, in the logic of u_weight_engine.g_capture_gate[2].u_gate.enable"
105,control,caught,test=weights,"rtl/mrc_weight_engine.sv:202: 'assign divide_start = (phase == GAIN_DIVIDE)' inverted in 'assign divide_start = (phase == GAIN_DIVIDE)', in the logic of u_weight_engine.divide_start"
106,control,caught,test=offsets,"rtl/mrc_align_buffer.sv:153: u_channel1.u_align_buffer.next_from_staging stuck at 1 in '!next_from_staging', in the logic of u_channel1.u_align_buffer.read_enable1"
107,control,caught,test=loops,"rtl/mrc_weight_engine.sv:319: the case match for 'phase <= GAIN_WAIT;' stuck at 1, in the logic of u_weight_engine.phase"
108,control,caught,test=stalls,"rtl/mrc_register_file.sv:190: 'access_address == ADDRESS_DROP_COUNT' inverted in 'write_strobe && access_address == ADDRESS_DROP_COUNT', in the logic of u_register_file.drop_clear"
109,control,caught,test=offsets,rtl/mrc_register_file.sv:228: u_register_file.g_channel[3].offset_write inverted
110,control,caught,test=weights,"rtl/mrc_weight_engine.sv:274: the case match for 'NOISE: begin' inverted, in the logic of u_weight_engine.noise"
111,control,caught,test=steps,rtl/mrc_register_file.sv:97: u_register_file.resetting inverted
112,control,caught,test=threshold,"rtl/mrc_acquisition.sv:263: bit 0 of a constant inverted in 'FADE: busy = engine_update;', in the logic of u_acquisition.busy"
