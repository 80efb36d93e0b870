tests/models/sg13g2_slgcp_1.sv
rtl/tdmr_clock_gate.sv
rtl/tdmr_sine_table.sv
rtl/tdmr_carrier.sv
tests/unit/carrier_tb.sv
