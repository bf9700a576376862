name,figure,value
ptf_bank,cell_area_um2,4552.21
ptf_bank,core_area_um2,12070.8
ptf_bank,die_area_um2,12513.1
ptf_bank,excepted_endpoints,0
ptf_bank,exceptions,2
ptf_bank,hold_slack_ns,0.009986
ptf_bank,period_ns,0.8889
ptf_bank,setup_slack_ns,0.033245
ptf_bank,synth_cells,23421
ptf_bank,timed_endpoints,40131
ptf_bank,wire_length_um,160346
ptf_merge,cell_area_um2,4050.41
ptf_merge,core_area_um2,10405.2
ptf_merge,die_area_um2,10878.1
ptf_merge,excepted_endpoints,0
ptf_merge,exceptions,2
ptf_merge,hold_slack_ns,0.008723
ptf_merge,period_ns,0.8889
ptf_merge,setup_slack_ns,0.023519
ptf_merge,synth_cells,19874
ptf_merge,timed_endpoints,35301
ptf_merge,wire_length_um,151676
