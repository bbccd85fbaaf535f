name,figure,value
kingcup_obmc_compact,bench_cycles,1162
kingcup_obmc_compact,bench_pixels_per_cycle,32
kingcup_obmc_compact,cell_area_um2,10760
kingcup_obmc_compact,core_area_um2,21049.2
kingcup_obmc_compact,die_area_um2,22329.7
kingcup_obmc_compact,die_aspect,1.2501
kingcup_obmc_compact,excepted_endpoints,8
kingcup_obmc_compact,exceptions,5
kingcup_obmc_compact,hold_slack_ns,0.012261
kingcup_obmc_compact,max_delays_ns,0.833
kingcup_obmc_compact,period_ns,0.833
kingcup_obmc_compact,power_mw,111.093
kingcup_obmc_compact,setup_slack_ns,0.022949
kingcup_obmc_compact,synth_cells,54059
kingcup_obmc_compact,timed_endpoints,77787
kingcup_obmc_compact,wire_length_um,411890
kingcup_obmc_deep,bench_cycles,1162
kingcup_obmc_deep,bench_fetch_gap_pixels_per_cycle,32
kingcup_obmc_deep,bench_pixels_per_cycle,32
kingcup_obmc_deep,cell_area_um2,11052.2
kingcup_obmc_deep,core_area_um2,24228.5
kingcup_obmc_deep,die_area_um2,25600.9
kingcup_obmc_deep,excepted_endpoints,8
kingcup_obmc_deep,exceptions,5
kingcup_obmc_deep,hold_slack_ns,0.012276
kingcup_obmc_deep,max_delays_ns,0.833
kingcup_obmc_deep,period_ns,0.833
kingcup_obmc_deep,power_mw,114.88
kingcup_obmc_deep,setup_slack_ns,0.023804
kingcup_obmc_deep,synth_cells,55499
kingcup_obmc_deep,timed_endpoints,79795
kingcup_obmc_deep,wire_length_um,469303
kingcup_obmc_fast,bench_cycles,1162
kingcup_obmc_fast,bench_pixels_per_cycle,32
kingcup_obmc_fast,cell_area_um2,10747.8
kingcup_obmc_fast,core_area_um2,24228.5
kingcup_obmc_fast,die_area_um2,25600.9
kingcup_obmc_fast,excepted_endpoints,8
kingcup_obmc_fast,exceptions,5
kingcup_obmc_fast,hold_slack_ns,0.012218
kingcup_obmc_fast,max_delays_ns,0.833
kingcup_obmc_fast,period_ns,0.833
kingcup_obmc_fast,power_mw,111.827
kingcup_obmc_fast,setup_slack_ns,0.021637
kingcup_obmc_fast,synth_cells,54059
kingcup_obmc_fast,timed_endpoints,77787
kingcup_obmc_fast,wire_length_um,442825
