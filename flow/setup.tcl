# Libraries and settings shared by the layout steps

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
set platform $kit/platform
set sdc_file $::env(TDMR_SDC)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}

# Slow corner, macros included
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit/sram/lib/*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set buffer_cell sg13g2_buf_2
