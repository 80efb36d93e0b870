# Synthesis of tdmr
# Arguments: output folder, source list, kit folder, and for a change after a
# release the release's record of how it built its operators and a
# constraint file read after the block's own, for that build alone

lassign $argv out source_list kit like like_sdc
set top tdmr
set platform $kit/platform
file mkdir $out

set_thread_count 4

# Libraries, slow corner, macros last
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The library marks the scan clock gate dont_use, and the RTL's gates and
# inferred ones must be that cell.
unset_dont_use sg13g2_slgcp_1
read_liberty $kit/sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef -library $kit/sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Sources, one a line, in compile order
set channel [open $source_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
# The configuration's bin count, a define of the RTL (2 when unset)
if {[info exists env(TDMR_CORR_BINS)]} {
    read_rtl -top $top -define TDMR_CORR_BINS=$env(TDMR_CORR_BINS) $sources
} else {
    read_rtl -top $top $sources
}

# Registers as written
# Registers that stay constant or equal from reset are kept, so the layout holds
# every register of the RTL and the sign-off comparison pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n adc_rst_n hresetn}

# Clock gating
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir /opt/signoff constraints/func.sdc
if {$like_sdc ne ""} {
    read_sdc $like_sdc
}

# An ECO's synthesis builds each operator as the release did, so that its
# netlist can be proved against the release's layout.
if {$like ne ""} {
    synthesize -stages $out/stages -like $like
} else {
    synthesize -stages $out/stages
}
write_hints $out/hints
report_choices > $out/choices.txt

# Results
write_netlist $out/tdmr.v
write_reference $out/reference.v
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
