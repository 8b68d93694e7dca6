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
pagosa_acq-eco,bench_batch_cycles,18863
pagosa_acq-eco,bench_user_cycles,4608
pagosa_acq-eco,cell_area_um2,649533
pagosa_acq-eco,core_area_um2,2.28021e+06
pagosa_acq-eco,die_area_um2,2.3061e+06
pagosa_acq-eco,excepted_endpoints,8732
pagosa_acq-eco,exceptions,8
pagosa_acq-eco,hold_slack_ns,0.060267
pagosa_acq-eco,max_delays_ns,44.999
pagosa_acq-eco,period_ns,8.333
pagosa_acq-eco,power_mw,56.2682
pagosa_acq-eco,setup_slack_ns,0.727733
pagosa_acq-eco,synth_cells,41912
pagosa_acq-eco,timed_endpoints,27091
pagosa_acq-eco,wire_length_um,1.85943e+06
