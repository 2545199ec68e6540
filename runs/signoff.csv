name,figure,value
hdr_merge,bench_beats_per_kcycle,1000
hdr_merge,bench_idle_end_ns,288792
hdr_merge,bench_idle_start_ns,128788
hdr_merge,bench_load_end_ns,58624
hdr_merge,bench_load_start_ns,9472
hdr_merge,bench_merge_latency_cycles,11
hdr_merge,bench_ratio_rewrite_cycles,8725
hdr_merge,cell_area_um2,1.01073e+06
hdr_merge,core_area_um2,3.52447e+06
hdr_merge,die_area_um2,3.61202e+06
hdr_merge,excepted_endpoints,2106
hdr_merge,exceptions,10
hdr_merge,hold_slack_ns,0.048939
hdr_merge,max_delays_ns,48
hdr_merge,merge_latency_spread,0
hdr_merge,period_ns,8
hdr_merge,power_mw,24.7532
hdr_merge,setup_slack_ns,0.197794
hdr_merge,synth_cells,55582
hdr_merge,timed_endpoints,28257
hdr_merge,wire_length_um,3.4503e+06
