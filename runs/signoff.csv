name,figure,value
tdmr,bench_drain_cycles_per_word,1
tdmr,bench_sample_cycles,6.9974
tdmr,bench_symbol_cycles,55.982
tdmr,cell_area_um2,742641
tdmr,core_area_um2,4.90959e+06
tdmr,die_area_um2,4.94539e+06
tdmr,excepted_endpoints,10186
tdmr,exceptions,16
tdmr,hold_slack_ns,0.066668
tdmr,max_delays_ns,9.708
tdmr,period_ns,9.708
tdmr,power_mw,10.7539
tdmr,setup_slack_ns,1.16691
tdmr,synth_cells,31812
tdmr,timed_endpoints,34298
tdmr,wire_length_um,3.76538e+06
