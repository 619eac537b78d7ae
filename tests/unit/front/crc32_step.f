rtl/prc_crc32_step.sv
tests/unit/front/tb_crc32_step.sv
