model/tdmr_model_pkg.sv
model/tdmr_drain_model.sv
tb/tdmr_tb_pkg.sv
tb/tdmr_tb_source.sv
tb/tdmr_tb_ahb.sv
tb/tdmr_tb.sv
