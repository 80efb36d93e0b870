# Picture of the placed design

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}
read_def $build/place/tdmr.def

# The picture is drawn inside the window's own event loop, which save_image needs.
set picture [file normalize $build/place/reports/placed.png]
gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/*} visible false" \
    "gui::set_display_controls {Misc/Instances/*} visible false" \
    "gui::set_display_controls {Misc/Scale bar} visible true" \
    "save_image -width 1600 $picture"] "; "] false
