# Picture of the routed design

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}
read_def $build/final/tdmr.def

# As for the placed picture, save_image runs inside the window's event loop.
set picture [file normalize $build/final/routed.png]
gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Misc/Scale bar} visible true" \
    "save_image -width 1600 $picture"] "; "] false
