name,figure,value
mrc_channel,bench_cycles,97971
mrc_channel,bench_cycles_per_symbol,2.0001
mrc_channel,cell_area_um2,281789
mrc_channel,core_area_um2,778078
mrc_channel,die_area_um2,819403
mrc_channel,excepted_endpoints,0
mrc_channel,exceptions,1
mrc_channel,hold_slack_ns,0.099818
mrc_channel,period_ns,7.3
mrc_channel,power_mw,16.0494
mrc_channel,setup_slack_ns,0.300056
mrc_channel,synth_cells,13186
mrc_channel,timed_endpoints,16044
mrc_channel,wire_length_um,684935
mrc_top,bench_cycles,98000
mrc_top,bench_cycles_per_symbol,2
mrc_top,bench_steps_frequency_peak_mrad,360.6
mrc_top,bench_steps_frequency_peak_ratio,26.2
mrc_top,bench_steps_frequency_settling_symbols,283
mrc_top,bench_steps_frequency_step_mrad,13.76
mrc_top,bench_steps_phase_overshoot_pct,25.6
mrc_top,bench_steps_phase_settling_symbols,220
mrc_top,bench_steps_phase_step_deg,29.95
mrc_top,bench_window_from_ns,595800
mrc_top,bench_window_to_ns,715403
mrc_top,cell_area_um2,421133
mrc_top,core_area_um2,4.49144e+06
mrc_top,die_area_um2,4.68014e+06
mrc_top,excepted_endpoints,13281
mrc_top,exceptions,7
mrc_top,hold_slack_ns,0.099301
mrc_top,max_delays_ns,7.3
mrc_top,period_ns,7.3
mrc_top,power_mw,72.8446
mrc_top,setup_slack_ns,0.992752
mrc_top,synth_cells,20988
mrc_top,timed_endpoints,22398
mrc_top,wire_length_um,1.60833e+06
