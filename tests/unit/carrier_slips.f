rtl/tdmr_sine_table.sv
rtl/tdmr_carrier.sv
tests/unit/carrier_slips_tb.sv
