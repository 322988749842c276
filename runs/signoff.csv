name,figure,value
lgc,bench_latency_cycles,11
lgc,bench_mpixel_per_s,275.03
lgc,cell_area_um2,584006
lgc,core_area_um2,2.35669e+06
lgc,die_area_um2,2.42514e+06
lgc,excepted_endpoints,1406
lgc,exceptions,17
lgc,hold_slack_ns,0.109036
lgc,max_delays_ns,27.272
lgc,period_ns,7.272
lgc,power_mw,44.4304
lgc,setup_slack_ns,0.375752
lgc,synth_cells,34094
lgc,timed_endpoints,16150
lgc,wire_length_um,2.49212e+06
lgc_148,bench_latency_cycles,11
lgc_148,bench_mpixel_per_s,297
lgc_148,cell_area_um2,638585
lgc_148,core_area_um2,2.35669e+06
lgc_148,die_area_um2,2.42514e+06
lgc_148,excepted_endpoints,1406
lgc_148,exceptions,17
lgc_148,hold_slack_ns,0.121175
lgc_148,max_delays_ns,34.006
lgc_148,period_ns,6.734
lgc_148,power_mw,46.026
lgc_148,setup_slack_ns,0.650765
lgc_148,synth_cells,34298
lgc_148,timed_endpoints,16218
lgc_148,wire_length_um,2.4925e+06
lgc_148_eco1,bench_latency_cycles,11
lgc_148_eco1,bench_mpixel_per_s,297
lgc_148_eco1,cell_area_um2,638585
lgc_148_eco1,core_area_um2,2.35669e+06
lgc_148_eco1,die_area_um2,2.42514e+06
lgc_148_eco1,excepted_endpoints,1406
lgc_148_eco1,exceptions,17
lgc_148_eco1,hold_slack_ns,0.121175
lgc_148_eco1,max_delays_ns,34.006
lgc_148_eco1,period_ns,6.734
lgc_148_eco1,power_mw,46.0474
lgc_148_eco1,setup_slack_ns,0.650765
lgc_148_eco1,synth_cells,34446
lgc_148_eco1,timed_endpoints,16218
lgc_148_eco1,wire_length_um,2.4966e+06
lgc_compact,bench_latency_cycles,11
lgc_compact,bench_mpixel_per_s,275.03
lgc_compact,cell_area_um2,635283
lgc_compact,core_area_um2,2.12848e+06
lgc_compact,die_area_um2,2.19354e+06
lgc_compact,excepted_endpoints,1406
lgc_compact,exceptions,17
lgc_compact,hold_slack_ns,0.115332
lgc_compact,max_delays_ns,27.272
lgc_compact,period_ns,7.272
lgc_compact,power_mw,44.7402
lgc_compact,setup_slack_ns,0.77223
lgc_compact,synth_cells,34094
lgc_compact,timed_endpoints,16218
lgc_compact,wire_length_um,2.52018e+06
lgc_revb,bench_latency_cycles,11
lgc_revb,bench_mpixel_per_s,275.03
lgc_revb,cell_area_um2,585024
lgc_revb,core_area_um2,2.35669e+06
lgc_revb,die_area_um2,2.42514e+06
lgc_revb,excepted_endpoints,1406
lgc_revb,exceptions,17
lgc_revb,hold_slack_ns,0.109036
lgc_revb,max_delays_ns,27.272
lgc_revb,period_ns,7.272
lgc_revb,power_mw,44.5532
lgc_revb,setup_slack_ns,0.357788
lgc_revb,synth_cells,34094
lgc_revb,timed_endpoints,16150
lgc_revb,wire_length_um,2.53875e+06
