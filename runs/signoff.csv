name,figure,value
ptf_bank,bench_cycles,2400
ptf_bank,bench_hits_per_cycle,16
ptf_bank,bench_idle_end_ns,6319
ptf_bank,bench_idle_start_ns,985
ptf_bank,bench_workload_end_ns,3888
ptf_bank,bench_workload_start_ns,1754
ptf_bank,cell_area_um2,4698.3
ptf_bank,core_area_um2,13204.1
ptf_bank,die_area_um2,13435.1
ptf_bank,excepted_endpoints,0
ptf_bank,exceptions,2
ptf_bank,hold_slack_ns,0.007599
ptf_bank,period_ns,0.8889
ptf_bank,power_mw,52.9367
ptf_bank,setup_slack_ns,0.032475
ptf_bank,synth_cells,23833
ptf_bank,timed_endpoints,40548
ptf_bank,wire_length_um,170780
ptf_bank_eco2,bench_cycles,2400
ptf_bank_eco2,bench_hits_per_cycle,16
ptf_bank_eco2,bench_idle_end_ns,6319
ptf_bank_eco2,bench_idle_start_ns,985
ptf_bank_eco2,bench_workload_end_ns,3888
ptf_bank_eco2,bench_workload_start_ns,1754
ptf_bank_eco2,cell_area_um2,4738.81
ptf_bank_eco2,core_area_um2,13204.1
ptf_bank_eco2,die_area_um2,13435.1
ptf_bank_eco2,excepted_endpoints,0
ptf_bank_eco2,exceptions,2
ptf_bank_eco2,hold_slack_ns,0.00839
ptf_bank_eco2,period_ns,0.8889
ptf_bank_eco2,power_mw,52.9823
ptf_bank_eco2,setup_slack_ns,0.032468
ptf_bank_eco2,synth_cells,24101
ptf_bank_eco2,timed_endpoints,40650
ptf_bank_eco2,wire_length_um,175175
ptf_bank_eco3,bench_cycles,2400
ptf_bank_eco3,bench_hits_per_cycle,16
ptf_bank_eco3,bench_idle_end_ns,6319
ptf_bank_eco3,bench_idle_start_ns,985
ptf_bank_eco3,bench_workload_end_ns,3888
ptf_bank_eco3,bench_workload_start_ns,1754
ptf_bank_eco3,cell_area_um2,4738.81
ptf_bank_eco3,core_area_um2,13204.1
ptf_bank_eco3,die_area_um2,13435.1
ptf_bank_eco3,excepted_endpoints,0
ptf_bank_eco3,exceptions,2
ptf_bank_eco3,hold_slack_ns,0.007403
ptf_bank_eco3,period_ns,0.8889
ptf_bank_eco3,power_mw,52.9836
ptf_bank_eco3,setup_slack_ns,0.032435
ptf_bank_eco3,synth_cells,24149
ptf_bank_eco3,timed_endpoints,40647
ptf_bank_eco3,wire_length_um,175769
ptf_bank_fast,bench_cycles,2400
ptf_bank_fast,bench_hits_per_cycle,16
ptf_bank_fast,bench_idle_end_ns,5971
ptf_bank_fast,bench_idle_start_ns,973
ptf_bank_fast,bench_workload_end_ns,3736
ptf_bank_fast,bench_workload_start_ns,1737
ptf_bank_fast,cell_area_um2,4684.2
ptf_bank_fast,core_area_um2,13204.1
ptf_bank_fast,die_area_um2,13435.1
ptf_bank_fast,excepted_endpoints,0
ptf_bank_fast,exceptions,2
ptf_bank_fast,hold_slack_ns,0.012428
ptf_bank_fast,period_ns,0.8333
ptf_bank_fast,power_mw,55.8244
ptf_bank_fast,setup_slack_ns,0.028095
ptf_bank_fast,synth_cells,24125
ptf_bank_fast,timed_endpoints,40650
ptf_bank_fast,wire_length_um,174276
ptf_merge,bench_cycles,2400
ptf_merge,bench_hits_per_cycle,16
ptf_merge,bench_idle_end_ns,6319
ptf_merge,bench_idle_start_ns,985
ptf_merge,bench_workload_end_ns,3888
ptf_merge,bench_workload_start_ns,1754
ptf_merge,cell_area_um2,3995.47
ptf_merge,core_area_um2,11075.7
ptf_merge,die_area_um2,11558.3
ptf_merge,excepted_endpoints,0
ptf_merge,exceptions,2
ptf_merge,hold_slack_ns,0.009905
ptf_merge,period_ns,0.8889
ptf_merge,power_mw,17.3063
ptf_merge,setup_slack_ns,0.030592
ptf_merge,synth_cells,19910
ptf_merge,timed_endpoints,35364
ptf_merge,wire_length_um,156529
ptf_merge_eco1,bench_cycles,2400
ptf_merge_eco1,bench_hits_per_cycle,16
ptf_merge_eco1,bench_idle_end_ns,6319
ptf_merge_eco1,bench_idle_start_ns,985
ptf_merge_eco1,bench_workload_end_ns,3888
ptf_merge_eco1,bench_workload_start_ns,1754
ptf_merge_eco1,cell_area_um2,3998.07
ptf_merge_eco1,core_area_um2,11075.7
ptf_merge_eco1,die_area_um2,11558.3
ptf_merge_eco1,excepted_endpoints,0
ptf_merge_eco1,exceptions,2
ptf_merge_eco1,hold_slack_ns,0.009292
ptf_merge_eco1,period_ns,0.8889
ptf_merge_eco1,power_mw,17.3137
ptf_merge_eco1,setup_slack_ns,0.031265
ptf_merge_eco1,synth_cells,20103
ptf_merge_eco1,timed_endpoints,35403
ptf_merge_eco1,wire_length_um,156829
ptf_merge_fast,bench_cycles,2400
ptf_merge_fast,bench_hits_per_cycle,16
ptf_merge_fast,bench_idle_end_ns,5971
ptf_merge_fast,bench_idle_start_ns,973
ptf_merge_fast,bench_workload_end_ns,3736
ptf_merge_fast,bench_workload_start_ns,1737
ptf_merge_fast,cell_area_um2,4015.61
ptf_merge_fast,core_area_um2,11075.7
ptf_merge_fast,die_area_um2,11558.3
ptf_merge_fast,excepted_endpoints,0
ptf_merge_fast,exceptions,2
ptf_merge_fast,hold_slack_ns,0.004161
ptf_merge_fast,period_ns,0.8333
ptf_merge_fast,power_mw,18.2705
ptf_merge_fast,setup_slack_ns,0.023323
ptf_merge_fast,synth_cells,19994
ptf_merge_fast,timed_endpoints,35403
ptf_merge_fast,wire_length_um,168710
ptf_top,bench_cycles,2400
ptf_top,bench_hits_per_cycle,16
ptf_top,bench_idle_end_ns,6319
ptf_top,bench_idle_start_ns,985
ptf_top,bench_workload_end_ns,3888
ptf_top,bench_workload_start_ns,1754
ptf_top,cell_area_um2,530.391
ptf_top,core_area_um2,84073.8
ptf_top,die_area_um2,85266.8
ptf_top,excepted_endpoints,1090
ptf_top,exceptions,10
ptf_top,hold_slack_ns,0.011494
ptf_top,max_delays_ns,0.8889
ptf_top,period_ns,0.8889
ptf_top,power_mw,230.484
ptf_top,setup_slack_ns,0.068738
ptf_top,synth_cells,2196
ptf_top,timed_endpoints,7775
ptf_top,wire_length_um,111541
ptf_top_eco1,bench_cycles,2400
ptf_top_eco1,bench_hits_per_cycle,16
ptf_top_eco1,bench_idle_end_ns,6319
ptf_top_eco1,bench_idle_start_ns,985
ptf_top_eco1,bench_workload_end_ns,3888
ptf_top_eco1,bench_workload_start_ns,1754
ptf_top_eco1,cell_area_um2,531.908
ptf_top_eco1,core_area_um2,84073.8
ptf_top_eco1,die_area_um2,85266.8
ptf_top_eco1,excepted_endpoints,1096
ptf_top_eco1,exceptions,10
ptf_top_eco1,hold_slack_ns,0.011539
ptf_top_eco1,max_delays_ns,0.8889
ptf_top_eco1,period_ns,0.8889
ptf_top_eco1,power_mw,230.494
ptf_top_eco1,setup_slack_ns,0.069316
ptf_top_eco1,synth_cells,2201
ptf_top_eco1,timed_endpoints,7790
ptf_top_eco1,wire_length_um,112415
ptf_top_eco2,bench_cycles,2400
ptf_top_eco2,bench_hits_per_cycle,16
ptf_top_eco2,bench_idle_end_ns,6319
ptf_top_eco2,bench_idle_start_ns,985
ptf_top_eco2,bench_workload_end_ns,3888
ptf_top_eco2,bench_workload_start_ns,1754
ptf_top_eco2,cell_area_um2,531.908
ptf_top_eco2,core_area_um2,84073.8
ptf_top_eco2,die_area_um2,85266.8
ptf_top_eco2,excepted_endpoints,1096
ptf_top_eco2,exceptions,10
ptf_top_eco2,hold_slack_ns,0.011539
ptf_top_eco2,max_delays_ns,0.8889
ptf_top_eco2,period_ns,0.8889
ptf_top_eco2,power_mw,230.677
ptf_top_eco2,setup_slack_ns,0.069316
ptf_top_eco2,synth_cells,2201
ptf_top_eco2,timed_endpoints,7790
ptf_top_eco2,wire_length_um,112415
ptf_top_eco3,bench_cycles,2400
ptf_top_eco3,bench_hits_per_cycle,16
ptf_top_eco3,bench_idle_end_ns,6319
ptf_top_eco3,bench_idle_start_ns,985
ptf_top_eco3,bench_workload_end_ns,3888
ptf_top_eco3,bench_workload_start_ns,1754
ptf_top_eco3,cell_area_um2,531.908
ptf_top_eco3,core_area_um2,84073.8
ptf_top_eco3,die_area_um2,85266.8
ptf_top_eco3,excepted_endpoints,1096
ptf_top_eco3,exceptions,10
ptf_top_eco3,hold_slack_ns,0.011539
ptf_top_eco3,max_delays_ns,0.8889
ptf_top_eco3,period_ns,0.8889
ptf_top_eco3,power_mw,230.682
ptf_top_eco3,setup_slack_ns,0.069316
ptf_top_eco3,synth_cells,2201
ptf_top_eco3,timed_endpoints,7790
ptf_top_eco3,wire_length_um,112415
ptf_top_fast,bench_cycles,2400
ptf_top_fast,bench_hits_per_cycle,16
ptf_top_fast,bench_idle_end_ns,5971
ptf_top_fast,bench_idle_start_ns,973
ptf_top_fast,bench_workload_end_ns,3736
ptf_top_fast,bench_workload_start_ns,1737
ptf_top_fast,cell_area_um2,524.559
ptf_top_fast,core_area_um2,84073.8
ptf_top_fast,die_area_um2,85266.8
ptf_top_fast,excepted_endpoints,1096
ptf_top_fast,exceptions,10
ptf_top_fast,hold_slack_ns,0.012624
ptf_top_fast,max_delays_ns,0.8333
ptf_top_fast,period_ns,0.8333
ptf_top_fast,power_mw,243.064
ptf_top_fast,setup_slack_ns,0.053107
ptf_top_fast,synth_cells,2206
ptf_top_fast,timed_endpoints,7790
ptf_top_fast,wire_length_um,112227
