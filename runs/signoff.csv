name,figure,value
tdmr,cell_area_um2,780047
tdmr,core_area_um2,4.90959e+06
tdmr,die_area_um2,4.94539e+06
tdmr,hold_slack_ns,0.019154
tdmr,period_ns,9.708
tdmr,power_mw,37.1076
tdmr,setup_slack_ns,1.27577
tdmr,synth_cells,39542
tdmr,wire_length_um,3.69024e+06
