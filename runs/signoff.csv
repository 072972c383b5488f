name,figure,value
alwar_ssq-base,bench_cycles,30721
alwar_ssq-base,bench_idle_end_ns,40133
alwar_ssq-base,bench_idle_start_ns,20133
alwar_ssq-base,bench_issue_pct,97.65
alwar_ssq-base,bench_pointwise_issue_pct,42.71
alwar_ssq-base,bench_workload_end_ns,244113
alwar_ssq-base,bench_workload_start_ns,19734
alwar_ssq-base,cell_area_um2,645943
alwar_ssq-base,core_area_um2,4.14097e+06
alwar_ssq-base,die_area_um2,4.19403e+06
alwar_ssq-base,excepted_endpoints,10056
alwar_ssq-base,exceptions,10
alwar_ssq-base,hold_slack_ns,0.084175
alwar_ssq-base,max_delays_ns,7
alwar_ssq-base,period_ns,7.299
alwar_ssq-base,power_mw,67.3753
alwar_ssq-base,setup_slack_ns,0.174007
alwar_ssq-base,synth_cells,33092
alwar_ssq-base,timed_endpoints,30589
alwar_ssq-base,wire_length_um,4.11971e+06
