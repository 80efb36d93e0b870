# Routed design out: DEF, database and netlist, then extracted timing

source flow/corners.tcl

read_db $build/route/tdmr.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

write_db $build/final/tdmr.odb
write_def $build/final/tdmr.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final/tdmr.v
write_sdc $build/final/tdmr.sdc

# Extracted timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/tdmr.spef

set stage final
source flow/summary.tcl
report_wns
report_tns
check_antennas -report_file $build/final/reports/antenna.rpt
