# Clock trees, port budgets on the built trees, setup and hold repair

source flow/corners.tcl

read_db $build/place/tdmr.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Trees for clk, adc_clk and hclk
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8. An unbounded tree spends skew on timing, which the port budgets
# and the memory hold times cannot take.
set_cts_config -buf_list $clock_buffers -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/cts/reports
source flow/memory_clocks.tcl

# Setup, then hold with margin into the memories and the flops alike
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set stage cts
source flow/port_buffers.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set stage cts
source flow/summary.tcl
report_wns
report_tns

write_db $build/cts/tdmr.odb
write_def $build/cts/tdmr.def
write_verilog $build/cts/tdmr.v
