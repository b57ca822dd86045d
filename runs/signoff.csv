name,figure,value
ararat_wm,bench_decision_latency_cycles,9
ararat_wm,bench_decisions_per_kcycle,1000
ararat_wm,bench_ingest_lanes_per_kcycle,3942.3
ararat_wm,bench_workload_end_ns,8337.2
ararat_wm,bench_workload_start_ns,1370.2
ararat_wm,bench_writeback_burst_lanes_per_kcycle,8000
ararat_wm,cell_area_um2,17838.7
ararat_wm,core_area_um2,41990.4
ararat_wm,die_area_um2,43828.6
ararat_wm,excepted_endpoints,8
ararat_wm,exceptions,6
ararat_wm,hold_slack_ns,0.003969
ararat_wm,max_delays_ns,0.8695
ararat_wm,period_ns,0.8695
ararat_wm,power_mw,138.003
ararat_wm,setup_slack_ns,0.015503
ararat_wm,synth_cells,88784
ararat_wm,timed_endpoints,84730
ararat_wm,wire_length_um,1.34657e+06
ararat_wm_eco,bench_decision_latency_cycles,9
ararat_wm_eco,bench_decisions_per_kcycle,1000
ararat_wm_eco,bench_ingest_lanes_per_kcycle,3942.3
ararat_wm_eco,bench_workload_end_ns,8337.2
ararat_wm_eco,bench_workload_start_ns,1370.2
ararat_wm_eco,bench_writeback_burst_lanes_per_kcycle,8000
ararat_wm_eco,cell_area_um2,17839.7
ararat_wm_eco,core_area_um2,41990.4
ararat_wm_eco,die_area_um2,43828.6
ararat_wm_eco,eco_touched_pct,0.488893
ararat_wm_eco,excepted_endpoints,8
ararat_wm_eco,exceptions,6
ararat_wm_eco,hold_slack_ns,0.003982
ararat_wm_eco,max_delays_ns,0.8333
ararat_wm_eco,period_ns,0.8333
ararat_wm_eco,power_mw,142.294
ararat_wm_eco,setup_slack_ns,-0.003699
ararat_wm_eco,synth_cells,88784
ararat_wm_eco,timed_endpoints,84730
ararat_wm_eco,wire_length_um,1.34667e+06
