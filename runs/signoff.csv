name,figure,value
mts_sorter,bench_all_four_busiest_end_ns,5778
mts_sorter,bench_all_four_busiest_permille,57
mts_sorter,bench_all_four_busiest_start_ns,5280
mts_sorter,bench_all_four_emit_permille,26
mts_sorter,bench_all_four_longest_cycles,6
mts_sorter,bench_all_four_longest_end_ns,8115
mts_sorter,bench_all_four_longest_start_ns,8109
mts_sorter,bench_beats_per_kcycle,1000
mts_sorter,bench_cycles,12463
mts_sorter,cell_area_um2,10211.1
mts_sorter,core_area_um2,29423.1
mts_sorter,die_area_um2,31202.8
mts_sorter,excepted_endpoints,388
mts_sorter,exceptions,11
mts_sorter,hold_slack_ns,0.002702
mts_sorter,max_delays_ns,1.111
mts_sorter,period_ns,1.111
mts_sorter,power_mw,80.9119
mts_sorter,setup_slack_ns,0.021368
mts_sorter,synth_cells,60290
mts_sorter,timed_endpoints,58362
mts_sorter,wire_length_um,576795
mts_sorter_eco1,bench_all_four_busiest_end_ns,5778
mts_sorter_eco1,bench_all_four_busiest_permille,57
mts_sorter_eco1,bench_all_four_busiest_start_ns,5280
mts_sorter_eco1,bench_all_four_emit_permille,26
mts_sorter_eco1,bench_all_four_longest_cycles,6
mts_sorter_eco1,bench_all_four_longest_end_ns,8115
mts_sorter_eco1,bench_all_four_longest_start_ns,8109
mts_sorter_eco1,bench_beats_per_kcycle,1000
mts_sorter_eco1,bench_cycles,12463
mts_sorter_eco1,cell_area_um2,10252.1
mts_sorter_eco1,core_area_um2,29423.1
mts_sorter_eco1,die_area_um2,31202.8
mts_sorter_eco1,excepted_endpoints,388
mts_sorter_eco1,exceptions,11
mts_sorter_eco1,hold_slack_ns,0.003268
mts_sorter_eco1,max_delays_ns,1.111
mts_sorter_eco1,period_ns,1.111
mts_sorter_eco1,power_mw,80.9349
mts_sorter_eco1,setup_slack_ns,0.017205
mts_sorter_eco1,synth_cells,59278
mts_sorter_eco1,timed_endpoints,58565
mts_sorter_eco1,wire_length_um,580927
mts_sorter_eco2,bench_all_four_busiest_end_ns,5778
mts_sorter_eco2,bench_all_four_busiest_permille,57
mts_sorter_eco2,bench_all_four_busiest_start_ns,5280
mts_sorter_eco2,bench_all_four_emit_permille,26
mts_sorter_eco2,bench_all_four_longest_cycles,6
mts_sorter_eco2,bench_all_four_longest_end_ns,8115
mts_sorter_eco2,bench_all_four_longest_start_ns,8109
mts_sorter_eco2,bench_beats_per_kcycle,1000
mts_sorter_eco2,bench_cycles,12463
mts_sorter_eco2,cell_area_um2,10347.9
mts_sorter_eco2,core_area_um2,29423.1
mts_sorter_eco2,die_area_um2,31202.8
mts_sorter_eco2,excepted_endpoints,390
mts_sorter_eco2,exceptions,11
mts_sorter_eco2,hold_slack_ns,0.00468
mts_sorter_eco2,max_delays_ns,1.111
mts_sorter_eco2,period_ns,1.111
mts_sorter_eco2,power_mw,81.0346
mts_sorter_eco2,setup_slack_ns,0.013529
mts_sorter_eco2,synth_cells,59278
mts_sorter_eco2,timed_endpoints,58745
mts_sorter_eco2,wire_length_um,582033
mts_sorter_eco3,bench_all_four_busiest_end_ns,5778
mts_sorter_eco3,bench_all_four_busiest_permille,57
mts_sorter_eco3,bench_all_four_busiest_start_ns,5280
mts_sorter_eco3,bench_all_four_emit_permille,26
mts_sorter_eco3,bench_all_four_longest_cycles,6
mts_sorter_eco3,bench_all_four_longest_end_ns,8115
mts_sorter_eco3,bench_all_four_longest_start_ns,8109
mts_sorter_eco3,bench_beats_per_kcycle,1000
mts_sorter_eco3,bench_cycles,12463
mts_sorter_eco3,cell_area_um2,10347.9
mts_sorter_eco3,core_area_um2,29423.1
mts_sorter_eco3,die_area_um2,31202.8
mts_sorter_eco3,excepted_endpoints,392
mts_sorter_eco3,exceptions,11
mts_sorter_eco3,hold_slack_ns,0.004681
mts_sorter_eco3,max_delays_ns,1.111
mts_sorter_eco3,period_ns,1.111
mts_sorter_eco3,power_mw,81.036
mts_sorter_eco3,setup_slack_ns,0.013527
mts_sorter_eco3,synth_cells,59059
mts_sorter_eco3,timed_endpoints,58747
mts_sorter_eco3,wire_length_um,582516
mts_sorter_eco4,bench_all_four_busiest_end_ns,5778
mts_sorter_eco4,bench_all_four_busiest_permille,57
mts_sorter_eco4,bench_all_four_busiest_start_ns,5280
mts_sorter_eco4,bench_all_four_emit_permille,26
mts_sorter_eco4,bench_all_four_longest_cycles,6
mts_sorter_eco4,bench_all_four_longest_end_ns,8115
mts_sorter_eco4,bench_all_four_longest_start_ns,8109
mts_sorter_eco4,bench_beats_per_kcycle,1000
mts_sorter_eco4,bench_cycles,12463
mts_sorter_eco4,cell_area_um2,10361.2
mts_sorter_eco4,core_area_um2,29423.1
mts_sorter_eco4,die_area_um2,31202.8
mts_sorter_eco4,excepted_endpoints,398
mts_sorter_eco4,exceptions,11
mts_sorter_eco4,hold_slack_ns,0.004797
mts_sorter_eco4,max_delays_ns,1.111
mts_sorter_eco4,period_ns,1.111
mts_sorter_eco4,power_mw,81.3906
mts_sorter_eco4,setup_slack_ns,0.008481
mts_sorter_eco4,synth_cells,60330
mts_sorter_eco4,timed_endpoints,58800
mts_sorter_eco4,wire_length_um,591337
