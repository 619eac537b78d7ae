rtl/prc_pkg.sv
rtl/prc_crc32_step.sv
rtl/prc_sram_512x64.sv
rtl/prc_sram_256x32.sv
rtl/prc_lb_fifo.sv
rtl/prc_input.sv
rtl/prc_line_buffer.sv
rtl/prc_tile_crc.sv
rtl/prc_region_tracker.sv
rtl/prc_gain_table.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tests/unit/front/tb_front.sv
