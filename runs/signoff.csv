name,figure,value
exu,bench_idle_end_ns,1079.38
exu,bench_idle_start_ns,79.375
exu,bench_issue_to_result_cycles,5
exu,bench_load_writes_per_cycle,2
exu,bench_local_chain_cycles_per_op,1
exu,bench_ops_per_cycle,6
exu,bench_remote_chain_cycles_per_op,2
exu,bench_workload_end_ns,1596.88
exu,bench_workload_start_ns,96.875
exu,cell_area_um2,2916.44
exu,core_area_um2,107483
exu,die_area_um2,109024
exu,excepted_endpoints,0
exu,exceptions,1
exu,hold_slack_ns,0.003357
exu,period_ns,1.25
exu,power_mw,105.661
exu,setup_slack_ns,0.031213
exu,synth_cells,7650
exu,timed_endpoints,19455
exu,wire_length_um,651133
exu_cluster,bench_idle_end_ns,1079.38
exu_cluster,bench_idle_start_ns,79.375
exu_cluster,bench_issue_to_result_cycles,5
exu_cluster,bench_load_writes_per_cycle,2
exu_cluster,bench_local_chain_cycles_per_op,1
exu_cluster,bench_ops_per_cycle,6
exu_cluster,bench_remote_chain_cycles_per_op,2
exu_cluster,bench_workload_end_ns,1596.88
exu_cluster,bench_workload_start_ns,96.875
exu_cluster,cell_area_um2,5907.42
exu_cluster,core_area_um2,11925.3
exu_cluster,die_area_um2,12431.5
exu_cluster,excepted_endpoints,0
exu_cluster,exceptions,1
exu_cluster,hold_slack_ns,0.00697
exu_cluster,period_ns,1.25
exu_cluster,power_mw,14.8551
exu_cluster,setup_slack_ns,0.001541
exu_cluster,synth_cells,40968
exu_cluster,timed_endpoints,19439
exu_cluster,wire_length_um,393070
