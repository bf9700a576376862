name,figure,value
ptf_bank,bench_cycles,2400
ptf_bank,bench_hits_per_cycle,16
ptf_bank,bench_idle_end_ns,6279
ptf_bank,bench_idle_start_ns,945
ptf_bank,bench_workload_end_ns,3848
ptf_bank,bench_workload_start_ns,1714
ptf_bank,cell_area_um2,4679.61
ptf_bank,core_area_um2,13091.7
ptf_bank,die_area_um2,13551.7
ptf_bank,excepted_endpoints,0
ptf_bank,exceptions,2
ptf_bank,hold_slack_ns,0.01291
ptf_bank,period_ns,0.8889
ptf_bank,power_mw,53.0859
ptf_bank,setup_slack_ns,0.036467
ptf_bank,synth_cells,23833
ptf_bank,timed_endpoints,40548
ptf_bank,wire_length_um,170822
ptf_merge,bench_cycles,2400
ptf_merge,bench_hits_per_cycle,16
ptf_merge,bench_idle_end_ns,6279
ptf_merge,bench_idle_start_ns,945
ptf_merge,bench_workload_end_ns,3848
ptf_merge,bench_workload_start_ns,1714
ptf_merge,cell_area_um2,3980.31
ptf_merge,core_area_um2,11029.5
ptf_merge,die_area_um2,11519.3
ptf_merge,excepted_endpoints,0
ptf_merge,exceptions,2
ptf_merge,hold_slack_ns,0.009651
ptf_merge,period_ns,0.8889
ptf_merge,power_mw,17.3377
ptf_merge,setup_slack_ns,0.036701
ptf_merge,synth_cells,19910
ptf_merge,timed_endpoints,35364
ptf_merge,wire_length_um,158565
