name,figure,value
cluster_timer,bench_clusters_per_kcycle,11.5
cluster_timer,bench_cycles,4000
cluster_timer,bench_engines,1
cluster_timer,bench_idle_end_ns,38932
cluster_timer,bench_idle_start_ns,8860
cluster_timer,bench_lane_hits_per_kcycle,2000
cluster_timer,bench_workload_end_ns,195412
cluster_timer,bench_workload_start_ns,165340
cluster_timer,cell_area_um2,772464
cluster_timer,clusters_per_kcycle_per_engine,11.5
cluster_timer,core_area_um2,2.7227e+06
cluster_timer,die_area_um2,2.87078e+06
cluster_timer,excepted_endpoints,2056
cluster_timer,exceptions,21
cluster_timer,hold_slack_ns,0.085727
cluster_timer,max_delays_ns,77.518
cluster_timer,period_ns,7.518
cluster_timer,power_mw,42.7724
cluster_timer,setup_slack_ns,0.357391
cluster_timer,synth_cells,35993
cluster_timer,timed_endpoints,48379
cluster_timer,wire_length_um,4.20734e+06
