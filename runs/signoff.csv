name,figure,value
tdmr,bench_drain_cycles_per_word,1
tdmr,bench_sample_cycles,6.9974
tdmr,bench_symbol_cycles,55.982
tdmr,cell_area_um2,767346
tdmr,core_area_um2,4.90959e+06
tdmr,die_area_um2,4.94539e+06
tdmr,excepted_endpoints,10138
tdmr,exceptions,16
tdmr,hold_slack_ns,0.098685
tdmr,max_delays_ns,9.708
tdmr,period_ns,9.708
tdmr,power_mw,17.4729
tdmr,setup_slack_ns,1.42348
tdmr,synth_cells,35602
tdmr,timed_endpoints,34138
tdmr,wire_length_um,3.78056e+06
tdmr-eco,bench_drain_cycles_per_word,1
tdmr-eco,bench_sample_cycles,6.9974
tdmr-eco,bench_symbol_cycles,55.982
tdmr-eco,cell_area_um2,767346
tdmr-eco,core_area_um2,4.90959e+06
tdmr-eco,die_area_um2,4.94539e+06
tdmr-eco,excepted_endpoints,10138
tdmr-eco,exceptions,16
tdmr-eco,hold_slack_ns,0.09876
tdmr-eco,max_delays_ns,9.708
tdmr-eco,period_ns,9.708
tdmr-eco,power_mw,17.4745
tdmr-eco,setup_slack_ns,1.42348
tdmr-eco,synth_cells,35660
tdmr-eco,timed_endpoints,34178
tdmr-eco,wire_length_um,3.78205e+06
