name,figure,value
mrc_channel,bench_cycles,97971
mrc_channel,bench_cycles_per_symbol,2.0001
mrc_channel,cell_area_um2,289390
mrc_channel,core_area_um2,778078
mrc_channel,die_area_um2,819403
mrc_channel,excepted_endpoints,0
mrc_channel,exceptions,1
mrc_channel,hold_slack_ns,0.096512
mrc_channel,period_ns,6.25
mrc_channel,power_mw,19.0949
mrc_channel,setup_slack_ns,0.106914
mrc_channel,synth_cells,13239
mrc_channel,timed_endpoints,16184
mrc_channel,wire_length_um,682165
mrc_channel_deep,bench_cycles,150971
mrc_channel_deep,bench_cycles_per_symbol,2.0001
mrc_channel_deep,cell_area_um2,295671
mrc_channel_deep,core_area_um2,1.00024e+06
mrc_channel_deep,die_area_um2,1.04704e+06
mrc_channel_deep,excepted_endpoints,256
mrc_channel_deep,exceptions,3
mrc_channel_deep,hold_slack_ns,0.073754
mrc_channel_deep,multicycles,3
mrc_channel_deep,period_ns,6.25
mrc_channel_deep,power_mw,18.1693
mrc_channel_deep,setup_slack_ns,0.033726
mrc_channel_deep,synth_cells,13421
mrc_channel_deep,timed_endpoints,16423
mrc_channel_deep,wire_length_um,659951
mrc_top,bench_cycles,98000
mrc_top,bench_cycles_per_symbol,2
mrc_top,bench_steps_frequency_peak_mrad,360.8
mrc_top,bench_steps_frequency_peak_ratio,26.22
mrc_top,bench_steps_frequency_settling_symbols,283.5
mrc_top,bench_steps_frequency_step_mrad,13.76
mrc_top,bench_steps_phase_overshoot_pct,25.7
mrc_top,bench_steps_phase_settling_symbols,217.5
mrc_top,bench_steps_phase_step_deg,29.95
mrc_top,bench_window_from_ns,510103
mrc_top,bench_window_to_ns,612503
mrc_top,cell_area_um2,440627
mrc_top,core_area_um2,4.49144e+06
mrc_top,die_area_um2,4.68014e+06
mrc_top,excepted_endpoints,13290
mrc_top,exceptions,7
mrc_top,hold_slack_ns,0.086167
mrc_top,max_delays_ns,6.25
mrc_top,period_ns,6.25
mrc_top,power_mw,87.509
mrc_top,setup_slack_ns,0.601221
mrc_top,synth_cells,21236
mrc_top,timed_endpoints,22439
mrc_top,wire_length_um,1.72019e+06
mrc_top_deep,bench_cycles,151000
mrc_top_deep,bench_cycles_per_symbol,2
mrc_top_deep,bench_steps_frequency_peak_mrad,360.8
mrc_top_deep,bench_steps_frequency_peak_ratio,26.22
mrc_top_deep,bench_steps_frequency_settling_symbols,283.5
mrc_top_deep,bench_steps_frequency_step_mrad,13.76
mrc_top_deep,bench_steps_phase_overshoot_pct,25.7
mrc_top_deep,bench_steps_phase_settling_symbols,217.5
mrc_top_deep,bench_steps_phase_step_deg,29.95
mrc_top_deep,bench_window_from_ns,841353
mrc_top_deep,bench_window_to_ns,943753
mrc_top_deep,cell_area_um2,447453
mrc_top_deep,core_area_um2,5.55979e+06
mrc_top_deep,die_area_um2,5.77037e+06
mrc_top_deep,excepted_endpoints,13374
mrc_top_deep,exceptions,7
mrc_top_deep,hold_slack_ns,0.09375
mrc_top_deep,max_delays_ns,6.25
mrc_top_deep,period_ns,6.25
mrc_top_deep,power_mw,83.8527
mrc_top_deep,setup_slack_ns,0.375703
mrc_top_deep,synth_cells,21426
mrc_top_deep,timed_endpoints,22573
mrc_top_deep,wire_length_um,1.69049e+06
