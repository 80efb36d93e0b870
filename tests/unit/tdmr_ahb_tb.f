tests/models/sg13g2_slgcp_1.sv
rtl/tdmr_clock_gate.sv
rtl/tdmr_sync.sv
rtl/tdmr_reset_sync.sv
rtl/tdmr_bridge_hclk.sv
rtl/tdmr_bridge_core.sv
rtl/tdmr_registers.sv
rtl/tdmr_ahb.sv
tests/unit/tdmr_ahb_tb.sv
