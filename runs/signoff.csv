name,figure,value
pagosa_acq,bench_batch_cycles,18863
pagosa_acq,bench_user_cycles,4608
pagosa_acq,cell_area_um2,662334
pagosa_acq,core_area_um2,2.21029e+06
pagosa_acq,die_area_um2,2.23579e+06
pagosa_acq,excepted_endpoints,9122
pagosa_acq,exceptions,8
pagosa_acq,hold_slack_ns,0.0379
pagosa_acq,max_delays_ns,44.999
pagosa_acq,period_ns,8.333
pagosa_acq,power_mw,47.6764
pagosa_acq,setup_slack_ns,0.953097
pagosa_acq,synth_cells,38047
pagosa_acq,timed_endpoints,27877
pagosa_acq,wire_length_um,1.95416e+06
pagosa_acq-135,bench_batch_cycles,18863
pagosa_acq-135,bench_user_cycles,4608
pagosa_acq-135,cell_area_um2,662334
pagosa_acq-135,core_area_um2,2.21029e+06
pagosa_acq-135,die_area_um2,2.23579e+06
pagosa_acq-135,excepted_endpoints,9122
pagosa_acq-135,exceptions,8
pagosa_acq-135,hold_slack_ns,0.0379
pagosa_acq-135,max_delays_ns,42.221
pagosa_acq-135,period_ns,7.407
pagosa_acq-135,power_mw,53.6353
pagosa_acq-135,setup_slack_ns,0.137129
pagosa_acq-135,synth_cells,38047
pagosa_acq-135,timed_endpoints,27877
pagosa_acq-135,wire_length_um,1.95416e+06
