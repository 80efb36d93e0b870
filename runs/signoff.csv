name,figure,value
tdmr,bench_drain_cycles_per_word,1
tdmr,bench_sample_cycles,6.9974
tdmr,bench_search_passes,8
tdmr,bench_search_symbols,4345.5
tdmr,bench_symbol_cycles,55.979
tdmr,cell_area_um2,747072
tdmr,core_area_um2,4.90959e+06
tdmr,die_area_um2,4.94539e+06
tdmr,excepted_endpoints,10246
tdmr,exceptions,16
tdmr,hold_slack_ns,0.069549
tdmr,max_delays_ns,9.708
tdmr,period_ns,9.708
tdmr,power_mw,10.7096
tdmr,setup_slack_ns,1.37077
tdmr,synth_cells,32036
tdmr,timed_endpoints,34611
tdmr,wire_length_um,3.6734e+06
tdmr-bins4,bench_drain_cycles_per_word,1
tdmr-bins4,bench_sample_cycles,6.9974
tdmr-bins4,bench_search_passes,4
tdmr-bins4,bench_search_symbols,2173.6
tdmr-bins4,bench_symbol_cycles,55.979
tdmr-bins4,cell_area_um2,958132
tdmr-bins4,core_area_um2,4.90959e+06
tdmr-bins4,die_area_um2,4.94539e+06
tdmr-bins4,excepted_endpoints,10326
tdmr-bins4,exceptions,16
tdmr-bins4,hold_slack_ns,0.099961
tdmr-bins4,max_delays_ns,9.708
tdmr-bins4,period_ns,9.708
tdmr-bins4,power_mw,12.3165
tdmr-bins4,setup_slack_ns,1.21646
tdmr-bins4,synth_cells,41340
tdmr-bins4,timed_endpoints,41815
tdmr-bins4,wire_length_um,4.56591e+06
