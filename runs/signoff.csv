name,figure,value
kingcup_obmc,bench_cycles,1156
kingcup_obmc,bench_pixels_per_cycle,32
kingcup_obmc,cell_area_um2,10434.5
kingcup_obmc,core_area_um2,24228.5
kingcup_obmc,die_area_um2,25600.9
kingcup_obmc,excepted_endpoints,8
kingcup_obmc,exceptions,5
kingcup_obmc,hold_slack_ns,0.010441
kingcup_obmc,max_delays_ns,0.941
kingcup_obmc,period_ns,0.941
kingcup_obmc,power_mw,97.7183
kingcup_obmc,setup_slack_ns,0.03149
kingcup_obmc,synth_cells,51691
kingcup_obmc,timed_endpoints,77640
kingcup_obmc,wire_length_um,441886
kingcup_obmc_eco,bench_cycles,1162
kingcup_obmc_eco,bench_pixels_per_cycle,32
kingcup_obmc_eco,cell_area_um2,10434.5
kingcup_obmc_eco,core_area_um2,24228.5
kingcup_obmc_eco,die_area_um2,25600.9
kingcup_obmc_eco,excepted_endpoints,8
kingcup_obmc_eco,exceptions,5
kingcup_obmc_eco,hold_slack_ns,0.010595
kingcup_obmc_eco,max_delays_ns,0.941
kingcup_obmc_eco,period_ns,0.941
kingcup_obmc_eco,power_mw,97.6113
kingcup_obmc_eco,setup_slack_ns,0.03149
kingcup_obmc_eco,synth_cells,51870
kingcup_obmc_eco,timed_endpoints,77655
kingcup_obmc_eco,wire_length_um,442160
