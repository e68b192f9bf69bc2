name,figure,value
jtr_path,bench_cycles_per_symbol,2
jtr_path,bench_decision_to_phase_cycles,10
jtr_path,bench_sample_to_symbol_cycles,22
jtr_path,cell_area_um2,275774
jtr_path,core_area_um2,650100
jtr_path,die_area_um2,665322
jtr_path,excepted_endpoints,0
jtr_path,exceptions,2
jtr_path,hold_slack_ns,0.093817
jtr_path,period_ns,7.518
jtr_path,power_mw,24.8142
jtr_path,setup_slack_ns,0.722477
jtr_path,synth_cells,17672
jtr_path,timed_endpoints,6618
jtr_path,wire_length_um,823208
jtr_path_146,bench_cycles_per_symbol,2
jtr_path_146,bench_decision_to_phase_cycles,10
jtr_path_146,bench_sample_to_symbol_cycles,22
jtr_path_146,cell_area_um2,275774
jtr_path_146,core_area_um2,650100
jtr_path_146,die_area_um2,665322
jtr_path_146,excepted_endpoints,0
jtr_path_146,exceptions,2
jtr_path_146,hold_slack_ns,0.093817
jtr_path_146,period_ns,6.835
jtr_path_146,power_mw,27.2894
jtr_path_146,setup_slack_ns,0.039478
jtr_path_146,synth_cells,17672
jtr_path_146,timed_endpoints,6618
jtr_path_146,wire_length_um,823208
jtr_top,bench_cycles_per_symbol,2
jtr_top,bench_decision_to_phase_cycles,10
jtr_top,bench_sample_to_symbol_cycles,22
jtr_top,cell_area_um2,344500
jtr_top,core_area_um2,4.39632e+06
jtr_top,die_area_um2,4.42597e+06
jtr_top,excepted_endpoints,24
jtr_top,exceptions,10
jtr_top,hold_slack_ns,0.090712
jtr_top,max_delays_ns,62.554
jtr_top,period_ns,7.518
jtr_top,power_mw,123.321
jtr_top,setup_slack_ns,0.925409
jtr_top,synth_cells,21577
jtr_top,timed_endpoints,8068
jtr_top,wire_length_um,1.64258e+06
jtr_top_12,bench_cycles_per_symbol,2
jtr_top_12,bench_decision_to_phase_cycles,10
jtr_top_12,bench_sample_to_symbol_cycles,22
jtr_top_12,cell_area_um2,302693
jtr_top_12,core_area_um2,4.39632e+06
jtr_top_12,die_area_um2,4.42597e+06
jtr_top_12,excepted_endpoints,20
jtr_top_12,exceptions,10
jtr_top_12,hold_slack_ns,0.093788
jtr_top_12,max_delays_ns,62.554
jtr_top_12,period_ns,7.518
jtr_top_12,power_mw,120.978
jtr_top_12,setup_slack_ns,0.519361
jtr_top_12,synth_cells,19191
jtr_top_12,timed_endpoints,7386
jtr_top_12,wire_length_um,1.39054e+06
jtr_top_13,bench_cycles_per_symbol,2
jtr_top_13,bench_decision_to_phase_cycles,10
jtr_top_13,bench_sample_to_symbol_cycles,22
jtr_top_13,cell_area_um2,302693
jtr_top_13,core_area_um2,4.39632e+06
jtr_top_13,die_area_um2,4.42597e+06
jtr_top_13,excepted_endpoints,20
jtr_top_13,exceptions,10
jtr_top_13,hold_slack_ns,0.093721
jtr_top_13,max_delays_ns,62.554
jtr_top_13,period_ns,7.518
jtr_top_13,power_mw,120.988
jtr_top_13,setup_slack_ns,0.48871
jtr_top_13,synth_cells,19072
jtr_top_13,timed_endpoints,7391
jtr_top_13,wire_length_um,1.39231e+06
jtr_top_146,bench_cycles_per_symbol,2
jtr_top_146,bench_decision_to_phase_cycles,10
jtr_top_146,bench_sample_to_symbol_cycles,22
jtr_top_146,cell_area_um2,344500
jtr_top_146,core_area_um2,4.39632e+06
jtr_top_146,die_area_um2,4.42597e+06
jtr_top_146,excepted_endpoints,24
jtr_top_146,exceptions,10
jtr_top_146,hold_slack_ns,0.090712
jtr_top_146,max_delays_ns,60.505
jtr_top_146,period_ns,6.835
jtr_top_146,power_mw,135.622
jtr_top_146,setup_slack_ns,0.242409
jtr_top_146,synth_cells,21577
jtr_top_146,timed_endpoints,8068
jtr_top_146,wire_length_um,1.64258e+06
jtr_top_eco1,bench_cycles_per_symbol,2
jtr_top_eco1,bench_decision_to_phase_cycles,10
jtr_top_eco1,bench_sample_to_symbol_cycles,22
jtr_top_eco1,cell_area_um2,294475
jtr_top_eco1,core_area_um2,4.39632e+06
jtr_top_eco1,die_area_um2,4.42597e+06
jtr_top_eco1,excepted_endpoints,20
jtr_top_eco1,exceptions,10
jtr_top_eco1,hold_slack_ns,0.100634
jtr_top_eco1,max_delays_ns,62.554
jtr_top_eco1,period_ns,7.518
jtr_top_eco1,power_mw,120.623
jtr_top_eco1,setup_slack_ns,0.372837
jtr_top_eco1,synth_cells,19204
jtr_top_eco1,timed_endpoints,7374
jtr_top_eco1,wire_length_um,1.48354e+06
