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
