-timescale 1ns/1ps
rtl/prc_pkg.sv
rtl/prc_sync.sv
rtl/prc_handshake.sv
rtl/prc_ring_node.sv
rtl/prc_ring.sv
tests/unit/ring/tb_ring.sv
