name,figure,value
dtlb,bench_bus_latency_cycles,2
dtlb,bench_hit_lookups_per_cycle,2
dtlb,bench_max_hit_latency_cycles,6
dtlb,cell_area_um2,15318.1
dtlb,core_area_um2,40058.8
dtlb,die_area_um2,41822.4
dtlb,excepted_endpoints,1892
dtlb,exceptions,26
dtlb,hold_slack_ns,0.013875
dtlb,max_delays_ns,11
dtlb,period_ns,1
dtlb,power_mw,112.896
dtlb,setup_slack_ns,0.027637
dtlb,synth_cells,82377
dtlb,timed_endpoints,75541
dtlb,wire_length_um,1.1614e+06
dtlb_final,bench_bus_latency_cycles,2
dtlb_final,bench_hit_lookups_per_cycle,2
dtlb_final,bench_max_hit_latency_cycles,6
dtlb_final,bench_prefetch_latency_saving_cycles,28
dtlb_final,cell_area_um2,16622.5
dtlb_final,core_area_um2,40058.8
dtlb_final,die_area_um2,41822.4
dtlb_final,excepted_endpoints,1958
dtlb_final,exceptions,26
dtlb_final,hold_slack_ns,0.014251
dtlb_final,max_delays_ns,11
dtlb_final,period_ns,1
dtlb_final,power_mw,116.34
dtlb_final,setup_slack_ns,0.006094
dtlb_final,synth_cells,89993
dtlb_final,timed_endpoints,82579
dtlb_final,wire_length_um,1.31807e+06
