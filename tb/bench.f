model/mts_model_pkg.sv
tb/mts_tb.sv
