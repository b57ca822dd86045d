name,figure,value
ararat_wm,bench_decision_latency_cycles,9
ararat_wm,bench_decisions_per_kcycle,1000
ararat_wm,bench_ingest_lanes_per_kcycle,3917.6
ararat_wm,bench_noswap_ingest_lanes_per_kcycle,3917.9
ararat_wm,bench_swap_ingest_lanes_per_kcycle,3954.3
ararat_wm,bench_workload_end_ns,8337.2
ararat_wm,bench_workload_start_ns,1370.2
ararat_wm,bench_writeback_burst_lanes_per_kcycle,8000
ararat_wm,cell_area_um2,18695.6
ararat_wm,core_area_um2,41990.4
ararat_wm,die_area_um2,43828.6
ararat_wm,excepted_endpoints,40
ararat_wm,exceptions,7
ararat_wm,hold_slack_ns,0.001861
ararat_wm,max_delays_ns,0.8695
ararat_wm,multicycles,3
ararat_wm,period_ns,0.8695
ararat_wm,power_mw,140.878
ararat_wm,setup_slack_ns,0.022957
ararat_wm,synth_cells,94836
ararat_wm,timed_endpoints,115920
ararat_wm,wire_length_um,1.40635e+06
ararat_wm_eco,bench_decision_latency_cycles,9
ararat_wm_eco,bench_decisions_per_kcycle,1000
ararat_wm_eco,bench_ingest_lanes_per_kcycle,3917.6
ararat_wm_eco,bench_noswap_ingest_lanes_per_kcycle,3917.9
ararat_wm_eco,bench_swap_ingest_lanes_per_kcycle,3954.3
ararat_wm_eco,bench_workload_end_ns,8337.2
ararat_wm_eco,bench_workload_start_ns,1370.2
ararat_wm_eco,bench_writeback_burst_lanes_per_kcycle,8000
ararat_wm_eco,cell_area_um2,18696.6
ararat_wm_eco,core_area_um2,41990.4
ararat_wm_eco,die_area_um2,43828.6
ararat_wm_eco,eco_touched_pct,0.148955
ararat_wm_eco,excepted_endpoints,40
ararat_wm_eco,exceptions,7
ararat_wm_eco,hold_slack_ns,0.001861
ararat_wm_eco,max_delays_ns,0.8333
ararat_wm_eco,multicycles,3
ararat_wm_eco,period_ns,0.8333
ararat_wm_eco,power_mw,145.264
ararat_wm_eco,setup_slack_ns,0.002885
ararat_wm_eco,synth_cells,94836
ararat_wm_eco,timed_endpoints,115920
ararat_wm_eco,wire_length_um,1.40647e+06
