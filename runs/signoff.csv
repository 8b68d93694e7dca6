name,figure,value
pagosa_acq,bench_batch_cycles,18863
pagosa_acq,bench_user_cycles,4608
pagosa_acq,cell_area_um2,709187
pagosa_acq,core_area_um2,2.28021e+06
pagosa_acq,die_area_um2,2.3061e+06
pagosa_acq,excepted_endpoints,9072
pagosa_acq,exceptions,8
pagosa_acq,hold_slack_ns,0.055619
pagosa_acq,max_delays_ns,44.999
pagosa_acq,period_ns,8.333
pagosa_acq,power_mw,47.6174
pagosa_acq,setup_slack_ns,0.45363
pagosa_acq,synth_cells,43892
pagosa_acq,timed_endpoints,27775
pagosa_acq,wire_length_um,2.15291e+06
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
