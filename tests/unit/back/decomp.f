rtl/prc_pkg.sv
rtl/prc_decomp.sv
tests/unit/back/decomp_tb.sv
