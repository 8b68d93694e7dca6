name,figure,value
pagosa_acq,bench_batch_cycles,18863
pagosa_acq,bench_user_cycles,4608
pagosa_acq,cell_area_um2,672569
pagosa_acq,core_area_um2,2.28021e+06
pagosa_acq,die_area_um2,2.3061e+06
pagosa_acq,excepted_endpoints,9118
pagosa_acq,exceptions,8
pagosa_acq,hold_slack_ns,0.070389
pagosa_acq,max_delays_ns,44.999
pagosa_acq,period_ns,8.333
pagosa_acq,power_mw,47.5767
pagosa_acq,setup_slack_ns,1.02203
pagosa_acq,synth_cells,38049
pagosa_acq,timed_endpoints,27864
pagosa_acq,wire_length_um,2.00714e+06
pagosa_acq-135,bench_batch_cycles,18863
pagosa_acq-135,bench_user_cycles,4608
pagosa_acq-135,cell_area_um2,672569
pagosa_acq-135,core_area_um2,2.28021e+06
pagosa_acq-135,die_area_um2,2.3061e+06
pagosa_acq-135,excepted_endpoints,9118
pagosa_acq-135,exceptions,8
pagosa_acq-135,hold_slack_ns,0.070389
pagosa_acq-135,max_delays_ns,42.221
pagosa_acq-135,period_ns,7.407
pagosa_acq-135,power_mw,53.5231
pagosa_acq-135,setup_slack_ns,0.289954
pagosa_acq-135,synth_cells,38049
pagosa_acq-135,timed_endpoints,27864
pagosa_acq-135,wire_length_um,2.00714e+06
pagosa_acq-135-eco,bench_batch_cycles,18863
pagosa_acq-135-eco,bench_user_cycles,4608
pagosa_acq-135-eco,cell_area_um2,672569
pagosa_acq-135-eco,core_area_um2,2.28021e+06
pagosa_acq-135-eco,die_area_um2,2.3061e+06
pagosa_acq-135-eco,excepted_endpoints,9118
pagosa_acq-135-eco,exceptions,8
pagosa_acq-135-eco,hold_slack_ns,0.070389
pagosa_acq-135-eco,max_delays_ns,42.221
pagosa_acq-135-eco,period_ns,7.407
pagosa_acq-135-eco,power_mw,53.5235
pagosa_acq-135-eco,setup_slack_ns,0.289954
pagosa_acq-135-eco,synth_cells,38054
pagosa_acq-135-eco,timed_endpoints,27866
pagosa_acq-135-eco,wire_length_um,2.00765e+06
pagosa_acq-eco,bench_batch_cycles,18863
pagosa_acq-eco,bench_user_cycles,4608
pagosa_acq-eco,cell_area_um2,672569
pagosa_acq-eco,core_area_um2,2.28021e+06
pagosa_acq-eco,die_area_um2,2.3061e+06
pagosa_acq-eco,excepted_endpoints,9118
pagosa_acq-eco,exceptions,8
pagosa_acq-eco,hold_slack_ns,0.070389
pagosa_acq-eco,max_delays_ns,44.999
pagosa_acq-eco,period_ns,8.333
pagosa_acq-eco,power_mw,47.577
pagosa_acq-eco,setup_slack_ns,1.02202
pagosa_acq-eco,synth_cells,38054
pagosa_acq-eco,timed_endpoints,27866
pagosa_acq-eco,wire_length_um,2.00765e+06
