# Trial synthesis for sizing: cell counts by module for one CORR_BINS
# Arguments: output folder, source list, kit folder, CORR_BINS, top module

lassign $argv out source_list kit bins top
set platform $kit/platform
file mkdir $out
set_thread_count 2

read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
unset_dont_use sg13g2_slgcp_1
read_liberty $kit/sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef -library $kit/sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

set channel [open $source_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {$top eq "tdmr"} {
    read_rtl -top $top -define TDMR_CORR_BINS=$bins $sources
} elseif {$top eq "tdmr_acquisition" || $top eq "tdmr_correlator"} {
    read_rtl -top $top -parameter CORR_BINS=$bins $sources
} else {
    read_rtl -top $top $sources
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
create_clock -name clk -period 9.708 [get_ports clk]
set_clock_uncertainty 0.3 [all_clocks]

synthesize
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
