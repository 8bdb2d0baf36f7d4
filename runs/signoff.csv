name,figure,value
roc_partition,bench_cycles,94167
roc_partition,bench_row_latency_cycles,20
roc_partition,bench_samples_per_core_cycle,2
roc_partition,cell_area_um2,141906
roc_partition,core_area_um2,762556
roc_partition,die_area_um2,774825
roc_partition,excepted_endpoints,0
roc_partition,exceptions,1
roc_partition,hold_slack_ns,0.050946
roc_partition,period_ns,7.1429
roc_partition,power_mw,5.03911
roc_partition,setup_slack_ns,0.803932
roc_partition,synth_cells,5037
roc_partition,timed_endpoints,7480
roc_partition,wire_length_um,533931
roc_top,bench_cycles,94167
roc_top,bench_row_latency_cycles,20
roc_top,bench_samples_per_core_cycle,2
roc_top,cell_area_um2,157348
roc_top,core_area_um2,3.73131e+06
roc_top,die_area_um2,3.77277e+06
roc_top,excepted_endpoints,280
roc_top,exceptions,11
roc_top,hold_slack_ns,0.069054
roc_top,max_delays_ns,47.1429
roc_top,period_ns,7.1429
roc_top,power_mw,25.3527
roc_top,setup_slack_ns,0.327144
roc_top,synth_cells,5800
roc_top,timed_endpoints,10240
roc_top,wire_length_um,1.0517e+06
roc_top_idle,bench_cycles,94167
roc_top_idle,bench_row_latency_cycles,20
roc_top_idle,bench_samples_per_core_cycle,2
roc_top_idle,cell_area_um2,158259
roc_top_idle,core_area_um2,3.73131e+06
roc_top_idle,die_area_um2,3.77277e+06
roc_top_idle,excepted_endpoints,280
roc_top_idle,exceptions,11
roc_top_idle,hold_slack_ns,0.069054
roc_top_idle,max_delays_ns,47.1429
roc_top_idle,period_ns,7.1429
roc_top_idle,power_mw,25.3582
roc_top_idle,setup_slack_ns,0.360645
roc_top_idle,synth_cells,5706
roc_top_idle,timed_endpoints,10240
roc_top_idle,wire_length_um,1.05952e+06
