rtl/tdmr_sync.sv
rtl/tdmr_adc_fifo.sv
tests/unit/tdmr_adc_fifo_tb.sv
