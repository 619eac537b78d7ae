-timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/prc_pkg.sv
rtl/prc_cell_nand2.sv
rtl/prc_cell_inv.sv
rtl/prc_clock_gate.sv
rtl/prc_clock_mux.sv
rtl/prc_sync.sv
rtl/prc_reset_sync.sv
rtl/prc_bus_pipe.sv
rtl/prc_loss_detector.sv
rtl/prc_clock_switch.sv
rtl/prc_clocks.sv
tests/unit/clocks/tb_clocks.sv
