rtl/prc_pkg.sv
rtl/prc_crc32_step.sv
rtl/prc_sram_512x64.sv
rtl/prc_tile_crc.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tests/unit/front/tb_tile_crc.sv
