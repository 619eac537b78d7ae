rtl/prc_pkg.sv
rtl/prc_clock_gate.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/prc_seam.sv
tests/unit/back/seam_tb.sv
