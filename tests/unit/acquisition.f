tests/models/sg13g2_slgcp_1.sv
rtl/tdmr_clock_gate.sv
rtl/tdmr_sine_table.sv
rtl/tdmr_carrier.sv
rtl/tdmr_search.sv
rtl/tdmr_correlator_bin.sv
rtl/tdmr_correlator.sv
rtl/tdmr_frame_sync.sv
rtl/tdmr_acquisition.sv
tests/unit/acquisition_tb.sv
