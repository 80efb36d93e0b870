tests/models/sg13g2_slgcp_1.sv
rtl/tdmr_clock_gate.sv
rtl/tdmr_sync.sv
rtl/tdmr_reset_sync.sv
rtl/tdmr_adc_fifo.sv
rtl/tdmr_input.sv
tests/unit/tdmr_input_tb.sv
