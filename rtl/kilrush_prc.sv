module kilrush_prc
  import prc_pkg::*;
(
  // clocks and control
  input  logic               clk_vid,
  input  logic               clk_osc,
  input  logic               clk_ring,
  input  logic               scan_clk,
  input  logic               rst_vid_n,
  input  logic               rst_core_n,
  input  logic               rst_ring_n,
  input  logic               rate_sel,

  // test
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // frame-memory write bus
  input  logic [BUS_WIDTH-1:0] bus_in,
  output logic [BUS_WIDTH-1:0] bus_out,

  // host stream
  input  logic [39:0]        host_data,
  input  logic               host_valid,
  input  logic               host_sof,
  output logic               host_ready,

  // frame-memory readback
  input  logic [39:0]        rb_data,
  input  logic               rb_valid,
  input  logic               rb_sof,
  output logic               rb_ready,
  output logic               clk_core_rb,

  // pixels to the timing controller
  output logic [119:0]       px_data,
  output logic               px_valid,
  output logic               px_sof,
  output logic               px_sol,
  output logic [17:0]        px_rate,
  input  logic               px_ready,
  output logic               clk_core_px,

  // register ring
  input  logic [7:0]         ring_in_data,
  input  logic               ring_in_valid,
  input  logic               ring_in_sop,
  output logic [7:0]         ring_out_data,
  output logic               ring_out_valid,
  output logic               ring_out_sop
);

  // clocks and resets
  logic clk_core;
  logic clk_vid_root;
  logic clk_ring_root;
  logic rst_core_sync_n;
  logic rst_vid_sync_n;
  logic rst_ring_sync_n;
  logic core_rate_sel;
  logic core_on_vid;
  logic core_vid_lost;
  logic host_block;
  logic vid_hold;

  prc_clocks u_clocks (
    .clk_vid         (clk_vid),
    .clk_osc         (clk_osc),
    .clk_ring        (clk_ring),
    .scan_clk        (scan_clk),
    .rst_vid_n       (rst_vid_n),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .rate_sel        (rate_sel),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .vid_hold        (vid_hold),
    .clk_core        (clk_core),
    .clk_vid_root    (clk_vid_root),
    .clk_ring_root   (clk_ring_root),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_vid_sync_n  (rst_vid_sync_n),
    .rst_ring_sync_n (rst_ring_sync_n),
    .core_rate_sel   (core_rate_sel),
    .core_on_vid     (core_on_vid),
    .core_vid_lost   (core_vid_lost),
    .host_block      (host_block)
  );

  // forwarded clocks, buffered in the layout
  assign clk_core_px = clk_core;
  assign clk_core_rb = clk_core;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // frame-memory write bus
  prc_bus_pipe u_bus_pipe (
    .clk     (clk_vid_root),
    .rst_n   (rst_vid_sync_n),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // register ring
  logic [8:0]       cfg_frame_rows;
  logic [7:0]       cfg_age_t1;
  logic [7:0]       cfg_age_t2;
  logic [7:0]       cfg_age_t3;
  logic [3:0][4:0]  cfg_class_w;
  logic             cfg_gt_open;
  logic             gt_wr_valid;
  logic [7:0]       gt_wr_addr;
  logic [31:0]      gt_wr_data;
  logic             gt_wr_done;
  logic             gt_rd_valid;
  logic [7:0]       gt_rd_addr;
  logic             gt_rd_done;
  logic [31:0]      gt_rd_data;
  logic             trk_rd_valid;
  logic [11:0]      trk_rd_addr;
  logic             trk_rd_done;
  logic [10:0]      trk_rd_data;
  logic [5:0]       st_event;
  logic             sweep_busy;
  logic             frame_done;

  prc_ring u_ring (
    .clk_ring       (clk_ring_root),
    .rst_ring_n     (rst_ring_sync_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .cfg_frame_rows (cfg_frame_rows),
    .cfg_age_t1     (cfg_age_t1),
    .cfg_age_t2     (cfg_age_t2),
    .cfg_age_t3     (cfg_age_t3),
    .cfg_class_w    (cfg_class_w),
    .cfg_gt_open    (cfg_gt_open),
    .gt_wr_valid    (gt_wr_valid),
    .gt_wr_addr     (gt_wr_addr),
    .gt_wr_data     (gt_wr_data),
    .gt_wr_done     (gt_wr_done),
    .gt_rd_valid    (gt_rd_valid),
    .gt_rd_addr     (gt_rd_addr),
    .gt_rd_done     (gt_rd_done),
    .gt_rd_data     (gt_rd_data),
    .trk_rd_valid   (trk_rd_valid),
    .trk_rd_addr    (trk_rd_addr),
    .trk_rd_done    (trk_rd_done),
    .trk_rd_data    (trk_rd_data),
    .st_event       (st_event),
    .st_on_vid      (core_on_vid),
    .st_vid_lost    (core_vid_lost),
    .st_core_busy   (sweep_busy),
    .frame_done     (frame_done)
  );

  // input
  logic        in_valid;
  logic [39:0] in_data;
  logic        in_sof;
  logic        in_abort;
  logic        in_set;
  logic [8:0]  in_row;
  logic        in_row_first;
  logic        in_row_last;
  logic [2:0]  in_line;
  logic [3:0]  in_col;
  logic        in_tile_first;
  logic        in_tile_last;
  logic        in_line_first;
  logic        in_line_last;
  logic [1:0]  set_free;
  logic        st_abandon_switch;
  logic        st_abandon_loss;
  logic        st_short_frame;
  logic        st_stray_word;
  logic        st_copy_skipped;

  prc_input u_input (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .host_block        (host_block),
    .core_on_vid       (core_on_vid),
    .core_rate_sel     (core_rate_sel),
    .core_vid_lost     (core_vid_lost),
    .vid_hold          (vid_hold),
    .cfg_frame_rows    (cfg_frame_rows),
    .sweep_busy        (sweep_busy),
    .set_free          (set_free),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_sof          (host_sof),
    .host_ready        (host_ready),
    .rb_data           (rb_data),
    .rb_valid          (rb_valid),
    .rb_sof            (rb_sof),
    .rb_ready          (rb_ready),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_sof            (in_sof),
    .in_abort          (in_abort),
    .in_set            (in_set),
    .in_row            (in_row),
    .in_row_first      (in_row_first),
    .in_row_last       (in_row_last),
    .in_line           (in_line),
    .in_col            (in_col),
    .in_tile_first     (in_tile_first),
    .in_tile_last      (in_tile_last),
    .in_line_first     (in_line_first),
    .in_line_last      (in_line_last),
    .st_abandon_switch (st_abandon_switch),
    .st_abandon_loss   (st_abandon_loss),
    .st_short_frame    (st_short_frame),
    .st_stray_word     (st_stray_word)
  );

  assign st_event = {st_copy_skipped, 1'b0, st_stray_word, st_short_frame, st_abandon_loss, st_abandon_switch};

  // line buffer
  logic [1:0]                 row_ready;
  logic                       arm;
  logic                       arm_set;
  logic                       lanes_idle;
  logic                       copy_start;
  logic                       copy_done;
  logic                       drain_ready;
  logic                       drain_valid;
  logic [LANES-1:0][39:0]     drain_block;
  logic [LANES-1:0][1:0]      drain_pix;
  logic [10:0]                drain_x;
  logic [2:0]                 drain_yi;
  logic                       drain_sol;
  logic                       drain_sof;
  logic                       drain_row_first;
  logic                       drain_row_last;

  prc_line_buffer u_line_buffer (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_abort        (in_abort),
    .in_set          (in_set),
    .in_row_first    (in_row_first),
    .in_row_last     (in_row_last),
    .in_line         (in_line),
    .in_line_first   (in_line_first),
    .in_line_last    (in_line_last),
    .set_free        (set_free),
    .row_ready       (row_ready),
    .arm             (arm),
    .arm_set         (arm_set),
    .lanes_idle      (lanes_idle),
    .copy_start      (copy_start),
    .copy_done       (copy_done),
    .drain_ready     (drain_ready),
    .drain_valid     (drain_valid),
    .drain_block     (drain_block),
    .drain_pix       (drain_pix),
    .drain_x         (drain_x),
    .drain_yi        (drain_yi),
    .drain_sol       (drain_sol),
    .drain_sof       (drain_sof),
    .drain_row_first (drain_row_first),
    .drain_row_last  (drain_row_last)
  );

  // tile signatures
  logic sig_match;

  prc_tile_crc u_tile_crc (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_row        (in_row),
    .in_line       (in_line),
    .in_col        (in_col),
    .in_tile_first (in_tile_first),
    .in_tile_last  (in_tile_last),
    .in_line_first (in_line_first),
    .sig_match     (sig_match)
  );

  // region tracker
  logic [17:0] drain_cls_own;
  logic [17:0] drain_cls_above;
  logic [17:0] drain_cls_below;

  prc_region_tracker u_region_tracker (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_set          (in_set),
    .in_row          (in_row),
    .in_row_last     (in_row_last),
    .in_line         (in_line),
    .in_col          (in_col),
    .in_tile_last    (in_tile_last),
    .in_line_first   (in_line_first),
    .sig_match       (sig_match),
    .cfg_age_t1      (cfg_age_t1),
    .cfg_age_t2      (cfg_age_t2),
    .cfg_age_t3      (cfg_age_t3),
    .sweep_busy      (sweep_busy),
    .row_ready       (row_ready),
    .arm             (arm),
    .arm_set         (arm_set),
    .drain_cls_own   (drain_cls_own),
    .drain_cls_above (drain_cls_above),
    .drain_cls_below (drain_cls_below),
    .trk_rd_valid    (trk_rd_valid),
    .trk_rd_addr     (trk_rd_addr),
    .trk_rd_done     (trk_rd_done),
    .trk_rd_data     (trk_rd_data)
  );

  // gain table
  logic        copy_valid;
  logic [7:0]  copy_row;
  logic [29:0] copy_data;

  prc_gain_table u_gain_table (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .cfg_gt_open     (cfg_gt_open),
    .gt_wr_valid     (gt_wr_valid),
    .gt_wr_addr      (gt_wr_addr),
    .gt_wr_data      (gt_wr_data),
    .gt_wr_done      (gt_wr_done),
    .gt_rd_valid     (gt_rd_valid),
    .gt_rd_addr      (gt_rd_addr),
    .gt_rd_done      (gt_rd_done),
    .gt_rd_data      (gt_rd_data),
    .copy_start      (copy_start),
    .copy_done       (copy_done),
    .copy_valid      (copy_valid),
    .copy_row        (copy_row),
    .copy_data       (copy_data),
    .st_copy_skipped (st_copy_skipped)
  );

  // position and classes follow the blocks through decompression
  logic [DECOMP_LATENCY-1:0][10:0] delay_x;
  logic [DECOMP_LATENCY-1:0][2:0]  delay_yi;
  logic [DECOMP_LATENCY-1:0]       delay_sol;
  logic [DECOMP_LATENCY-1:0]       delay_sof;
  logic [DECOMP_LATENCY-1:0]       delay_row_first;
  logic [DECOMP_LATENCY-1:0]       delay_row_last;
  logic [DECOMP_LATENCY-1:0][17:0] delay_cls_own;
  logic [DECOMP_LATENCY-1:0][17:0] delay_cls_above;
  logic [DECOMP_LATENCY-1:0][17:0] delay_cls_below;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      delay_x <= '0;
      delay_yi <= '0;
      delay_sol <= '0;
      delay_sof <= '0;
      delay_row_first <= '0;
      delay_row_last <= '0;
      delay_cls_own <= '0;
      delay_cls_above <= '0;
      delay_cls_below <= '0;
    end else begin
      delay_x[0] <= drain_x;
      delay_yi[0] <= drain_yi;
      delay_sol[0] <= drain_sol;
      delay_sof[0] <= drain_sof;
      delay_row_first[0] <= drain_row_first;
      delay_row_last[0] <= drain_row_last;
      delay_cls_own[0] <= drain_cls_own;
      delay_cls_above[0] <= drain_cls_above;
      delay_cls_below[0] <= drain_cls_below;
      for (int i = 1; i < DECOMP_LATENCY; i++) begin
        delay_x[i] <= delay_x[i-1];
        delay_yi[i] <= delay_yi[i-1];
        delay_sol[i] <= delay_sol[i-1];
        delay_sof[i] <= delay_sof[i-1];
        delay_row_first[i] <= delay_row_first[i-1];
        delay_row_last[i] <= delay_row_last[i-1];
        delay_cls_own[i] <= delay_cls_own[i-1];
        delay_cls_above[i] <= delay_cls_above[i-1];
        delay_cls_below[i] <= delay_cls_below[i-1];
      end
    end
  end

  // lanes
  logic [LANES-1:0]        decomp_valid;
  logic [LANES-1:0][29:0]  decomp_pixel;
  logic [LANES-1:0]        seam_valid;
  logic [LANES-1:0][29:0]  seam_pixel;
  logic [LANES-1:0]        seam_sol;
  logic [LANES-1:0]        seam_sof;
  logic [LANES-1:0][17:0]  seam_rate;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    prc_decomp u_decomp (
      .clk       (clk_core),
      .rst_n     (rst_core_sync_n),
      .in_valid  (drain_valid),
      .in_block  (drain_block[k]),
      .in_pix    (drain_pix[k]),
      .out_valid (decomp_valid[k]),
      .out_pixel (decomp_pixel[k])
    );

    prc_seam #(.LANE(k)) u_seam (
      .clk          (clk_core),
      .rst_n        (rst_core_sync_n),
      .scan_en      (scan_en),
      .in_valid     (decomp_valid[k]),
      .in_pixel     (decomp_pixel[k]),
      .in_x         (delay_x[DECOMP_LATENCY-1] + 11'(k)),
      .in_yi        (delay_yi[DECOMP_LATENCY-1]),
      .in_sol       (delay_sol[DECOMP_LATENCY-1]),
      .in_sof       (delay_sof[DECOMP_LATENCY-1]),
      .in_row_first (delay_row_first[DECOMP_LATENCY-1]),
      .in_row_last  (delay_row_last[DECOMP_LATENCY-1]),
      .in_cls_own   (delay_cls_own[DECOMP_LATENCY-1]),
      .in_cls_above (delay_cls_above[DECOMP_LATENCY-1]),
      .in_cls_below (delay_cls_below[DECOMP_LATENCY-1]),
      .cfg_class_w  (cfg_class_w),
      .copy_valid   (copy_valid),
      .copy_row     (copy_row),
      .copy_data    (copy_data),
      .out_valid    (seam_valid[k]),
      .out_pixel    (seam_pixel[k]),
      .out_sol      (seam_sol[k]),
      .out_sof      (seam_sof[k]),
      .out_rate     (seam_rate[k])
    );
  end

  // output
  prc_output u_output (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .lane_valid  (seam_valid[0]),
    .lane_pixel  (seam_pixel),
    .lane_sol    (seam_sol[0]),
    .lane_sof    (seam_sof[0]),
    .lane_rate   (seam_rate[0]),
    .px_data     (px_data),
    .px_valid    (px_valid),
    .px_sof      (px_sof),
    .px_sol      (px_sol),
    .px_rate     (px_rate),
    .px_ready    (px_ready),
    .drain_ready (drain_ready),
    .lanes_idle  (lanes_idle),
    .frame_done  (frame_done),
    .drain_valid (drain_valid)
  );

endmodule
