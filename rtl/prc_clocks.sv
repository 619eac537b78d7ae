module prc_clocks (
  input  logic clk_vid,
  input  logic clk_osc,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic rst_vid_n,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic scan_en,
  input  logic vid_hold,
  output logic clk_core,
  output logic clk_vid_root,
  output logic clk_ring_root,
  output logic rst_core_sync_n,
  output logic rst_vid_sync_n,
  output logic rst_ring_sync_n,
  output logic core_rate_sel,
  output logic core_on_vid,
  output logic core_vid_lost,
  output logic host_block
);

  logic clk_osc_root;
  logic clk_vid_fall;
  logic clk_osc_fall;
  logic clk_switch;
  logic switch_vid_rst_n;
  logic switch_vid_clear_n;
  logic detect_vid_rst_n;
  logic osc_rst_n;
  logic vid_lost;
  logic vid_kill;
  logic vid_block;
  logic reset_seen;
  logic vid_on;
  logic vid_idle;

  // root test muxes
  prc_clock_mux u_vid_mux (
    .clk_func(clk_vid),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_vid_root)
  );

  prc_clock_mux u_osc_mux (
    .clk_func(clk_osc),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_osc_root)
  );

  prc_clock_mux u_ring_mux (
    .clk_func(clk_ring),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_ring_root)
  );

  prc_cell_inv u_vid_fall_inv (
    .a(clk_vid_root),
    .y(clk_vid_fall)
  );

  prc_cell_inv u_osc_fall_inv (
    .a(clk_osc_root),
    .y(clk_osc_fall)
  );

  // switch and detector resets
  prc_reset_sync u_osc_reset (
    .clk(clk_osc_fall),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(osc_rst_n)
  );

  prc_reset_sync u_detect_vid_reset (
    .clk(clk_vid_fall),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(detect_vid_rst_n)
  );

  // a clk_vid loss clears the vid leg at once, and the release waits for
  // clk_vid edges; in test mode the loss flop is a scan flop like any other
  // and must not clear its neighbours while patterns shift through it
  assign switch_vid_clear_n = rst_core_n & (test_mode | !vid_lost);

  prc_reset_sync u_switch_vid_reset (
    .clk(clk_vid_fall),
    .rst_n(switch_vid_clear_n),
    .test_mode(test_mode),
    .rst_sync_n(switch_vid_rst_n)
  );

  prc_loss_detector u_loss (
    .clk_vid_fall(clk_vid_fall),
    .vid_rst_n(detect_vid_rst_n),
    .clk_osc_fall(clk_osc_fall),
    .osc_rst_n(osc_rst_n),
    .vid_idle(vid_idle),
    .vid_lost(vid_lost),
    .vid_kill(vid_kill),
    .vid_block(vid_block),
    .reset_seen(reset_seen)
  );

  prc_clock_switch u_switch (
    .clk_vid(clk_vid),
    .clk_osc(clk_osc),
    .clk_vid_fall(clk_vid_fall),
    .clk_osc_root(clk_osc_root),
    .clk_osc_fall(clk_osc_fall),
    .vid_rst_n(switch_vid_rst_n),
    .osc_rst_n(osc_rst_n),
    .rate_sel(rate_sel),
    .vid_hold(vid_hold),
    .vid_lost(vid_lost),
    .vid_kill(vid_kill),
    .vid_block(vid_block),
    .reset_seen(reset_seen),
    .scan_en(scan_en),
    .clk_switch(clk_switch),
    .vid_on(vid_on),
    .vid_idle(vid_idle)
  );

  prc_clock_mux u_core_mux (
    .clk_func(clk_switch),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_core)
  );

  assign host_block = vid_lost & !test_mode;

  // domain resets
  prc_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  prc_reset_sync u_vid_reset (
    .clk(clk_vid_root),
    .rst_n(rst_vid_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_vid_sync_n)
  );

  prc_reset_sync u_ring_reset (
    .clk(clk_ring_root),
    .rst_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_ring_sync_n)
  );

  // switch state seen by the core
  prc_sync u_core_rate_sync (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d(rate_sel),
    .q(core_rate_sel)
  );

  prc_sync u_core_on_vid_sync (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d(vid_on),
    .q(core_on_vid)
  );

  prc_sync u_core_lost_sync (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d(vid_lost),
    .q(core_vid_lost)
  );

endmodule
