# Placement: first pass, scan stitching, final pass and legalization

source flow/setup.tcl

read_db $build/floorplan/tdmr.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $build/floorplan/outline.tcl

set placement_density 0.60

# First pass, for the order of the chains
global_placement -timing_driven -density $placement_density -random_seed 1
source flow/scan_stitch.tcl

# Port buffers
# buffer_ports passes over inputs under case analysis, so the test controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $buffer_cell -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Final pass with the chains
global_placement -incremental -timing_driven -density $placement_density -random_seed 1

# Electrical repair
# scan_en and test_mode are constants in the functional mode, so their nets
# would keep every load without -case_ports; this builds the scan_en tree.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose
global_connect

source flow/reports.tcl

write_db $build/place/tdmr.odb
write_def $build/place/tdmr.def
write_verilog $build/place/tdmr.v

source flow/checks.tcl
