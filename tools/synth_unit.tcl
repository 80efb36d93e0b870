# Synthesis of one unit alone, with the settings of synth.tcl
# Arguments: output folder, top module, source list, kit folder, constraints

lassign $argv out top source_list kit sdc
set platform $kit/platform
file mkdir $out

set_thread_count 2

# Libraries, slow corner, macros last
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
unset_dont_use sg13g2_slgcp_1
read_liberty $kit/sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# Sources, one a line, in compile order
set channel [open $source_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
read_rtl -top $top $sources

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n}

set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc $sdc

synthesize

write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
