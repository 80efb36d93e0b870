# Views of the routed block at one corner: Liberty, and the LEF abstract once

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
set platform $kit/platform
set corner $::env(TDMR_CORNER)
set handoff $build/handoff
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}

# One corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at the fast corner too.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach lib [lsort [glob $kit/sram/lib/*_$memory_corner($corner).lib]] {
    read_liberty $lib
}

read_db $build/final/tdmr.odb
set ::clock_tree_built 1
read_sdc $handoff/constraints/func.sdc

# The model is timed on the sign-off run's parasitics of this corner, the
# same SPEF that goes into the package.
read_spef $::env(TDMR_SPEF)

write_timing_model -library_name tdmr_$cell_corner($corner) -cell_name tdmr $handoff/layout_$cell_corner($corner).lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tdmr.raw.lef
}
