name,figure,value
tdmr,bench_drain_cycles_per_word,1
tdmr,bench_sample_cycles,6.9974
tdmr,bench_symbol_cycles,55.979
tdmr,cell_area_um2,781651
tdmr,core_area_um2,4.90959e+06
tdmr,die_area_um2,4.94539e+06
tdmr,excepted_endpoints,9764
tdmr,exceptions,16
tdmr,hold_slack_ns,0.038739
tdmr,max_delays_ns,9.708
tdmr,period_ns,9.708
tdmr,power_mw,37.1133
tdmr,setup_slack_ns,1.26486
tdmr,synth_cells,39542
tdmr,timed_endpoints,33576
tdmr,wire_length_um,3.69437e+06
