-DFUNCTIONAL
--timescale 1ns/1ps
tests/models/sg13g2_slgcp_1.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/tdmr_clock_gate.sv
rtl/tdmr_sram_1024x64.sv
rtl/tdmr_sram_512x32.sv
rtl/tdmr_symbol_buffer.sv
rtl/tdmr_demux.sv
rtl/tdmr_drain_address.sv
rtl/tdmr_strip.sv
rtl/tdmr_output_queue.sv
rtl/tdmr_deinterleaver.sv
rtl/tdmr_back_end.sv
tests/unit/backend_tb.sv
