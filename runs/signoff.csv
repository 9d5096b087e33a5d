name,figure,value
dtlb,bench_bus_latency_cycles,2
dtlb,bench_hit_lookups_per_cycle,2
dtlb,bench_max_hit_latency_cycles,6
dtlb,bench_max_invalidation_cycles,615
dtlb,bench_ordered_writes_per_cycle,1
dtlb,bench_stale_hits_after_invalidation,0
dtlb,cell_area_um2,14735
dtlb,core_area_um2,40058.8
dtlb,die_area_um2,41822.4
dtlb,excepted_endpoints,1892
dtlb,exceptions,26
dtlb,hold_slack_ns,0.005937
dtlb,max_delays_ns,11
dtlb,period_ns,1
dtlb,power_mw,113.682
dtlb,setup_slack_ns,0.044439
dtlb,synth_cells,89149
dtlb,timed_endpoints,76089
dtlb,wire_length_um,1.20683e+06
dtlb_final,bench_bus_latency_cycles,2
dtlb_final,bench_hit_lookups_per_cycle,2
dtlb_final,bench_max_hit_latency_cycles,6
dtlb_final,bench_max_invalidation_cycles,615
dtlb_final,bench_ordered_writes_per_cycle,1
dtlb_final,bench_prefetch_latency_saving_cycles,28
dtlb_final,bench_stale_hits_after_invalidation,0
dtlb_final,bench_workload_end_ns,7370.37
dtlb_final,cell_area_um2,15927.8
dtlb_final,core_area_um2,40058.8
dtlb_final,die_area_um2,41822.4
dtlb_final,excepted_endpoints,1958
dtlb_final,exceptions,26
dtlb_final,hold_slack_ns,0.002059
dtlb_final,max_delays_ns,11
dtlb_final,period_ns,1
dtlb_final,power_mw,114.95
dtlb_final,setup_slack_ns,0.038276
dtlb_final,synth_cells,96765
dtlb_final,timed_endpoints,83127
dtlb_final,wire_length_um,1.26872e+06
