name,figure,value
dtlb,bench_bus_latency_cycles,2
dtlb,bench_hit_lookups_per_cycle,2
dtlb,bench_max_hit_latency_cycles,6
dtlb,cell_area_um2,14560.9
dtlb,core_area_um2,40058.8
dtlb,die_area_um2,41822.4
dtlb,excepted_endpoints,1892
dtlb,exceptions,26
dtlb,hold_slack_ns,0.014159
dtlb,max_delays_ns,11
dtlb,period_ns,1
dtlb,power_mw,112.58
dtlb,setup_slack_ns,0.042513
dtlb,synth_cells,86656
dtlb,timed_endpoints,75541
dtlb,wire_length_um,1.19197e+06
dtlb_final,bench_bus_latency_cycles,2
dtlb_final,bench_hit_lookups_per_cycle,2
dtlb_final,bench_max_hit_latency_cycles,6
dtlb_final,bench_prefetch_latency_saving_cycles,28
dtlb_final,cell_area_um2,15885.3
dtlb_final,core_area_um2,40058.8
dtlb_final,die_area_um2,41822.4
dtlb_final,excepted_endpoints,1958
dtlb_final,exceptions,26
dtlb_final,hold_slack_ns,0.011919
dtlb_final,max_delays_ns,11
dtlb_final,period_ns,1
dtlb_final,power_mw,114.99
dtlb_final,setup_slack_ns,0.013306
dtlb_final,synth_cells,93037
dtlb_final,timed_endpoints,82579
dtlb_final,wire_length_um,1.30366e+06
