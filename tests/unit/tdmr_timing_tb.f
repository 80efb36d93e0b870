tests/models/sg13g2_slgcp_1.sv
rtl/tdmr_clock_gate.sv
rtl/tdmr_sync.sv
rtl/tdmr_reset_sync.sv
rtl/tdmr_adc_fifo.sv
rtl/tdmr_input.sv
rtl/tdmr_rrc_coefficients.sv
rtl/tdmr_matched_filter.sv
rtl/tdmr_timing.sv
tests/unit/tdmr_timing_tb.sv
