# Libraries at the slow and fast corners, for the steps after placement

set kit $::env(TDMR_KIT)
set build $::env(TDMR_BUILD)
set platform $kit/platform
set sdc_file $::env(TDMR_SDC)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sram/lef/*.lef]] {
    read_lef $lef
}

# Setup binds at the slow corner and hold at the fast one, except into the
# memories, whose hold times are longest at the slow corner.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [lsort [glob $kit/sram/lib/*_slow_1p08V_125C.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [lsort [glob $kit/sram/lib/*_fast_1p32V_m55C.lib]] {
    read_liberty -corner fast $lib
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set buffer_cell sg13g2_buf_2
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set hold_margin 0.1
