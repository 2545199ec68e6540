name,figure,value
hdr_merge,bench_beats_per_kcycle,1000
hdr_merge,bench_idle_end_ns,288632
hdr_merge,bench_idle_start_ns,58672
hdr_merge,bench_load_end_ns,58584
hdr_merge,bench_load_start_ns,9432
hdr_merge,bench_merge_latency_cycles,11
hdr_merge,bench_ratio_rewrite_cycles,8725
hdr_merge,cell_area_um2,1.00381e+06
hdr_merge,core_area_um2,3.52447e+06
hdr_merge,die_area_um2,3.61202e+06
hdr_merge,excepted_endpoints,2106
hdr_merge,exceptions,10
hdr_merge,hold_slack_ns,0.074104
hdr_merge,max_delays_ns,48
hdr_merge,merge_latency_spread,0
hdr_merge,period_ns,8
hdr_merge,power_mw,24.7364
hdr_merge,setup_slack_ns,0.21912
hdr_merge,synth_cells,55414
hdr_merge,timed_endpoints,28263
hdr_merge,wire_length_um,3.48262e+06
