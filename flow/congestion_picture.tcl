# Global-route congestion over the clock-tree database, as a heat map

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}
read_def $build/cts/tdmr.def

# Layers and capacity as in the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -allow_congestion -congestion_report_file $build/cts/reports/congestion_map.rpt

# As for the other pictures, save_image runs inside the window's event loop.
set picture [file normalize $build/cts/reports/congestion.png]
gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/*} visible false" \
    "gui::set_display_controls {Misc/Instances/*} visible true" \
    "gui::set_display_controls {Heat Maps/Routing Congestion} visible true" \
    "gui::set_display_controls {Misc/Scale bar} visible true" \
    "save_image -width 1600 $picture"] "; "] false
