model/prc_model_pkg.sv
tb/kilrush_prc_tb.sv
