# Global route, repair on routed estimates, antennas, fill and detailed route

source flow/corners.tcl

read_db $build/cts/tdmr.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set stage route
set reports $build/$stage/reports
file mkdir $reports

source flow/macro_antennas.tcl

# Notch obstructions off the notch's edges
# The ADC pins end exactly on the notch's edges, where the obstructions over
# the notch begin, and the router counts each touch as a short. Pulled back
# by 0.3 um they clear the pins, and the gap stays too narrow for a wire.
set block [ord::get_db_block]
set notch_gap [ord::microns_to_dbu 0.3]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL" || [$box xMin] == 0 || [$box yMin] == 0} continue
    set layer [$box getTechLayer]
    set corners [list [expr {[$box xMin] + $notch_gap}] [expr {[$box yMin] + $notch_gap}] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corners
}

# Layers and capacity
# The tracks already sit on the cells' grid. Metal2 keeps the largest
# reserve, since crowding it slows the detailed router most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05

global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global routes
# Sign-off reads the slow corner with 12% more wire capacitance than the
# extraction rules give, and detailed routes run longer than global ones, so
# slew keeps a fifth of its limit in hand and load a third.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 35
repair_timing -setup -setup_margin 0.05

# Hold into the memories
# Detailed routing and extraction take 60 to 80 ps of hold from the memory
# data inputs at the fast corner, so their clock pins carry 0.08 ns more hold
# uncertainty than the clocks' own 0.05 while hold is repaired.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input && name == A_CLK"]
set_clock_uncertainty -hold 0.13 $memory_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $memory_clock_pins
source flow/tie_trees.tcl
source flow/port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
set stage route_global
source flow/summary.tcl
set stage route
set reports $build/$stage/reports

# Antennas on global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Fill before detailed routing
# Plain fill only: decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $build/route/tdmr.odb
write_def $build/route/tdmr.def
