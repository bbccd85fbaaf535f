name,figure,value
kingcup_obmc,bench_cycles,1156
kingcup_obmc,bench_pixels_per_cycle,32
kingcup_obmc,cell_area_um2,11006.2
kingcup_obmc,core_area_um2,24228.5
kingcup_obmc,die_area_um2,25600.9
kingcup_obmc,excepted_endpoints,8
kingcup_obmc,exceptions,5
kingcup_obmc,hold_slack_ns,0.012807
kingcup_obmc,max_delays_ns,0.941
kingcup_obmc,period_ns,0.941
kingcup_obmc,power_mw,101.82
kingcup_obmc,setup_slack_ns,0.038161
kingcup_obmc,synth_cells,56051
kingcup_obmc,timed_endpoints,77061
kingcup_obmc,wire_length_um,446107
