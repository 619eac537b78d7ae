{
  "top": "kilrush_prc",
  "files": [
    "rtl/prc_pkg.sv",
    "rtl/kilrush_prc.sv",
    "rtl/prc_bus_pipe.sv",
    "rtl/prc_cell_inv.sv",
    "rtl/prc_cell_nand2.sv",
    "rtl/prc_clock_gate.sv",
    "rtl/prc_clock_mux.sv",
    "rtl/prc_clock_switch.sv",
    "rtl/prc_clocks.sv",
    "rtl/prc_crc32_step.sv",
    "rtl/prc_decomp.sv",
    "rtl/prc_gain_table.sv",
    "rtl/prc_handshake.sv",
    "rtl/prc_input.sv",
    "rtl/prc_lb_fifo.sv",
    "rtl/prc_line_buffer.sv",
    "rtl/prc_loss_detector.sv",
    "rtl/prc_output.sv",
    "rtl/prc_region_tracker.sv",
    "rtl/prc_reset_sync.sv",
    "rtl/prc_ring.sv",
    "rtl/prc_ring_node.sv",
    "rtl/prc_seam.sv",
    "rtl/prc_sram_256x32.sv",
    "rtl/prc_sram_512x64.sv",
    "rtl/prc_sync.sv",
    "rtl/prc_tile_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_vid", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_osc", "period_ns": 23.8, "target_ns": 23.8},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_vid_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kilrush_prc_tb",
    "files": [
      "model/prc_model_pkg.sv",
      "tb/kilrush_prc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rate_switch +seed=2",
      "+test=pulses +seed=3",
      "+test=resets +seed=4",
      "+test=vid_stop +seed=5",
      "+test=abandon +seed=6",
      "+test=seam +seed=7",
      "+test=stalls +seed=8",
      "+test=framing +seed=9",
      "+test=ring +seed=10",
      "+test=bus +seed=11",
      "+test=low_rate +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prc_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/high_rate.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
