rtl/tdmr_sync.sv
rtl/tdmr_reset_sync.sv
rtl/tdmr_clock_gate.sv
rtl/tdmr_sram_1024x64.sv
rtl/tdmr_sram_512x32.sv
rtl/tdmr_adc_fifo.sv
rtl/tdmr_input.sv
rtl/tdmr_rrc_coefficients.sv
rtl/tdmr_matched_filter.sv
rtl/tdmr_timing.sv
rtl/tdmr_sine_table.sv
rtl/tdmr_carrier.sv
rtl/tdmr_search.sv
rtl/tdmr_correlator_bin.sv
rtl/tdmr_correlator.sv
rtl/tdmr_frame_sync.sv
rtl/tdmr_acquisition.sv
rtl/tdmr_symbol_buffer.sv
rtl/tdmr_demux.sv
rtl/tdmr_drain_address.sv
rtl/tdmr_strip.sv
rtl/tdmr_output_queue.sv
rtl/tdmr_deinterleaver.sv
rtl/tdmr_back_end.sv
rtl/tdmr_bridge_hclk.sv
rtl/tdmr_bridge_core.sv
rtl/tdmr_registers.sv
rtl/tdmr_ahb.sv
rtl/tdmr.sv
