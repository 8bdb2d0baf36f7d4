name,figure,value
roc_partition,bench_cycles,96423
roc_partition,bench_idle_end_ns,281827
roc_partition,bench_idle_start_ns,275457
roc_partition,bench_readout_end_ns,375256
roc_partition,bench_readout_rows,17
roc_partition,bench_readout_shadow_writes,1
roc_partition,bench_readout_start_ns,358741
roc_partition,bench_row_latency_cycles,20
roc_partition,bench_samples_per_core_cycle,2
roc_partition,cell_area_um2,164390
roc_partition,core_area_um2,774791
roc_partition,die_area_um2,787168
roc_partition,excepted_endpoints,0
roc_partition,exceptions,5
roc_partition,hold_slack_ns,0.092742
roc_partition,period_ns,7.1429
roc_partition,power_mw,23.1801
roc_partition,setup_slack_ns,0.350501
roc_partition,synth_cells,5861
roc_partition,timed_endpoints,11449
roc_partition,wire_length_um,591132
roc_top,bench_cycles,96423
roc_top,bench_idle_end_ns,281827
roc_top,bench_idle_start_ns,275457
roc_top,bench_readout_end_ns,375256
roc_top,bench_readout_rows,17
roc_top,bench_readout_shadow_writes,1
roc_top,bench_readout_start_ns,358741
roc_top,bench_row_latency_cycles,20
roc_top,bench_samples_per_core_cycle,2
roc_top,cell_area_um2,170586
roc_top,core_area_um2,3.7862e+06
roc_top,die_area_um2,3.82803e+06
roc_top,excepted_endpoints,532
roc_top,exceptions,19
roc_top,hold_slack_ns,0.072228
roc_top,max_delays_ns,53.3929
roc_top,period_ns,7.1429
roc_top,power_mw,99.7626
roc_top,setup_slack_ns,0.379717
roc_top,synth_cells,6281
roc_top,timed_endpoints,15004
roc_top,wire_length_um,1.07339e+06
roc_top_burst,bench_cycles,94167
roc_top_burst,bench_row_latency_cycles,20
roc_top_burst,bench_samples_per_core_cycle,2
roc_top_burst,cell_area_um2,166999
roc_top_burst,core_area_um2,3.7862e+06
roc_top_burst,die_area_um2,3.82803e+06
roc_top_burst,excepted_endpoints,280
roc_top_burst,exceptions,11
roc_top_burst,hold_slack_ns,0.061261
roc_top_burst,max_delays_ns,47.1429
roc_top_burst,period_ns,7.1429
roc_top_burst,power_mw,26.0841
roc_top_burst,setup_slack_ns,0.732861
roc_top_burst,synth_cells,6160
roc_top_burst,timed_endpoints,10256
roc_top_burst,wire_length_um,1.05617e+06
