name,figure,value
alwar_ssq-base,bench_cycles,30721
alwar_ssq-base,bench_idle_end_ns,40133
alwar_ssq-base,bench_idle_start_ns,20133
alwar_ssq-base,bench_issue_pct,97.65
alwar_ssq-base,bench_lanes,13
alwar_ssq-base,bench_pointwise_issue_pct,42.71
alwar_ssq-base,bench_recovery_cycles,4
alwar_ssq-base,bench_recovery_end_ns,32903
alwar_ssq-base,bench_recovery_start_ns,32027
alwar_ssq-base,bench_workload_end_ns,244113
alwar_ssq-base,bench_workload_start_ns,19734
alwar_ssq-base,cell_area_um2,649250
alwar_ssq-base,core_area_um2,4.14179e+06
alwar_ssq-base,die_area_um2,4.19486e+06
alwar_ssq-base,excepted_endpoints,9878
alwar_ssq-base,exceptions,12
alwar_ssq-base,hold_slack_ns,0.093881
alwar_ssq-base,max_delays_ns,7
alwar_ssq-base,period_ns,7.299
alwar_ssq-base,power_mw,66.8743
alwar_ssq-base,setup_slack_ns,0.480667
alwar_ssq-base,synth_cells,32958
alwar_ssq-base,timed_endpoints,30475
alwar_ssq-base,wire_length_um,3.73052e+06
alwar_ssq-eco1,bench_cycles,30721
alwar_ssq-eco1,bench_idle_end_ns,40133
alwar_ssq-eco1,bench_idle_start_ns,20133
alwar_ssq-eco1,bench_issue_pct,97.65
alwar_ssq-eco1,bench_lanes,13
alwar_ssq-eco1,bench_pointwise_issue_pct,42.71
alwar_ssq-eco1,bench_recovery_cycles,4
alwar_ssq-eco1,bench_recovery_end_ns,32903
alwar_ssq-eco1,bench_recovery_start_ns,32027
alwar_ssq-eco1,bench_workload_end_ns,244113
alwar_ssq-eco1,bench_workload_start_ns,19734
alwar_ssq-eco1,cell_area_um2,651417
alwar_ssq-eco1,core_area_um2,4.14179e+06
alwar_ssq-eco1,die_area_um2,4.19486e+06
alwar_ssq-eco1,excepted_endpoints,9882
alwar_ssq-eco1,exceptions,12
alwar_ssq-eco1,hold_slack_ns,0.093881
alwar_ssq-eco1,max_delays_ns,7
alwar_ssq-eco1,period_ns,7.299
alwar_ssq-eco1,power_mw,66.9097
alwar_ssq-eco1,setup_slack_ns,0.480667
alwar_ssq-eco1,synth_cells,33020
alwar_ssq-eco1,timed_endpoints,30487
alwar_ssq-eco1,wire_length_um,3.74344e+06
alwar_ssq-eco2,bench_cycles,30721
alwar_ssq-eco2,bench_idle_end_ns,40133
alwar_ssq-eco2,bench_idle_start_ns,20133
alwar_ssq-eco2,bench_issue_pct,97.65
alwar_ssq-eco2,bench_lanes,13
alwar_ssq-eco2,bench_pointwise_issue_pct,42.71
alwar_ssq-eco2,bench_recovery_cycles,4
alwar_ssq-eco2,bench_recovery_end_ns,32903
alwar_ssq-eco2,bench_recovery_start_ns,32027
alwar_ssq-eco2,bench_workload_end_ns,244113
alwar_ssq-eco2,bench_workload_start_ns,19734
alwar_ssq-eco2,cell_area_um2,649953
alwar_ssq-eco2,core_area_um2,4.14179e+06
alwar_ssq-eco2,die_area_um2,4.19486e+06
alwar_ssq-eco2,excepted_endpoints,9884
alwar_ssq-eco2,exceptions,12
alwar_ssq-eco2,hold_slack_ns,0.093909
alwar_ssq-eco2,max_delays_ns,7
alwar_ssq-eco2,period_ns,7.299
alwar_ssq-eco2,power_mw,66.5622
alwar_ssq-eco2,setup_slack_ns,0.395805
alwar_ssq-eco2,synth_cells,32944
alwar_ssq-eco2,timed_endpoints,30495
alwar_ssq-eco2,wire_length_um,3.74616e+06
alwar_ssq_x16,bench_cycles,24709
alwar_ssq_x16,bench_idle_end_ns,40133
alwar_ssq_x16,bench_idle_start_ns,20133
alwar_ssq_x16,bench_issue_pct,97.13
alwar_ssq_x16,bench_lanes,16
alwar_ssq_x16,bench_pointwise_issue_pct,42.71
alwar_ssq_x16,bench_recovery_cycles,4
alwar_ssq_x16,bench_recovery_end_ns,32903
alwar_ssq_x16,bench_recovery_start_ns,32027
alwar_ssq_x16,bench_workload_end_ns,200233
alwar_ssq_x16,bench_workload_start_ns,19734
alwar_ssq_x16,cell_area_um2,696690
alwar_ssq_x16,core_area_um2,4.23405e+06
alwar_ssq_x16,die_area_um2,4.2877e+06
alwar_ssq_x16,excepted_endpoints,10344
alwar_ssq_x16,exceptions,12
alwar_ssq_x16,hold_slack_ns,0.119147
alwar_ssq_x16,max_delays_ns,7
alwar_ssq_x16,period_ns,7.299
alwar_ssq_x16,power_mw,68.9339
alwar_ssq_x16,setup_slack_ns,0.34921
alwar_ssq_x16,synth_cells,36029
alwar_ssq_x16,timed_endpoints,31911
alwar_ssq_x16,wire_length_um,4.08083e+06
alwar_ssq_x16_150,bench_cycles,24709
alwar_ssq_x16_150,bench_idle_end_ns,39673
alwar_ssq_x16_150,bench_idle_start_ns,19673
alwar_ssq_x16_150,bench_issue_pct,97.13
alwar_ssq_x16_150,bench_lanes,16
alwar_ssq_x16_150,bench_pointwise_issue_pct,42.71
alwar_ssq_x16_150,bench_recovery_cycles,4
alwar_ssq_x16_150,bench_recovery_end_ns,31707
alwar_ssq_x16_150,bench_recovery_start_ns,30907
alwar_ssq_x16_150,bench_workload_end_ns,184093
alwar_ssq_x16_150,bench_workload_start_ns,19274
alwar_ssq_x16_150,cell_area_um2,729989
alwar_ssq_x16_150,core_area_um2,4.23405e+06
alwar_ssq_x16_150,die_area_um2,4.2877e+06
alwar_ssq_x16_150,excepted_endpoints,10480
alwar_ssq_x16_150,exceptions,12
alwar_ssq_x16_150,hold_slack_ns,0.083313
alwar_ssq_x16_150,max_delays_ns,6.4
alwar_ssq_x16_150,period_ns,6.666
alwar_ssq_x16_150,power_mw,77.9223
alwar_ssq_x16_150,setup_slack_ns,0.274404
alwar_ssq_x16_150,synth_cells,36563
alwar_ssq_x16_150,timed_endpoints,32187
alwar_ssq_x16_150,wire_length_um,4.70158e+06
alwar_ssq_x16_150-eco1,bench_cycles,24709
alwar_ssq_x16_150-eco1,bench_idle_end_ns,39673
alwar_ssq_x16_150-eco1,bench_idle_start_ns,19673
alwar_ssq_x16_150-eco1,bench_issue_pct,97.13
alwar_ssq_x16_150-eco1,bench_lanes,16
alwar_ssq_x16_150-eco1,bench_pointwise_issue_pct,42.71
alwar_ssq_x16_150-eco1,bench_recovery_cycles,4
alwar_ssq_x16_150-eco1,bench_recovery_end_ns,31707
alwar_ssq_x16_150-eco1,bench_recovery_start_ns,30907
alwar_ssq_x16_150-eco1,bench_workload_end_ns,184093
alwar_ssq_x16_150-eco1,bench_workload_start_ns,19274
alwar_ssq_x16_150-eco1,cell_area_um2,729989
alwar_ssq_x16_150-eco1,core_area_um2,4.23405e+06
alwar_ssq_x16_150-eco1,die_area_um2,4.2877e+06
alwar_ssq_x16_150-eco1,excepted_endpoints,10480
alwar_ssq_x16_150-eco1,exceptions,12
alwar_ssq_x16_150-eco1,hold_slack_ns,0.083313
alwar_ssq_x16_150-eco1,max_delays_ns,6.4
alwar_ssq_x16_150-eco1,period_ns,6.666
alwar_ssq_x16_150-eco1,power_mw,77.9605
alwar_ssq_x16_150-eco1,setup_slack_ns,0.274387
alwar_ssq_x16_150-eco1,synth_cells,39784
alwar_ssq_x16_150-eco1,timed_endpoints,32189
alwar_ssq_x16_150-eco1,wire_length_um,4.72204e+06
