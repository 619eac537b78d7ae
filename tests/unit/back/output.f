rtl/prc_pkg.sv
rtl/prc_output.sv
tests/unit/back/output_tb.sv
