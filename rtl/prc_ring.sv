module prc_ring
  import prc_pkg::*;
(
  input  logic            clk_ring,
  input  logic            rst_ring_n,
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_valid,
  input  logic            ring_in_sop,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_valid,
  output logic            ring_out_sop,
  output logic [8:0]      cfg_frame_rows,
  output logic [7:0]      cfg_age_t1,
  output logic [7:0]      cfg_age_t2,
  output logic [7:0]      cfg_age_t3,
  output logic [3:0][4:0] cfg_class_w,
  output logic            cfg_gt_open,
  output logic            gt_wr_valid,
  output logic [7:0]      gt_wr_addr,
  output logic [31:0]     gt_wr_data,
  input  logic            gt_wr_done,
  output logic            gt_rd_valid,
  output logic [7:0]      gt_rd_addr,
  input  logic            gt_rd_done,
  input  logic [31:0]     gt_rd_data,
  output logic            trk_rd_valid,
  output logic [11:0]     trk_rd_addr,
  input  logic            trk_rd_done,
  input  logic [10:0]     trk_rd_data,
  input  logic [5:0]      st_event,
  input  logic            st_on_vid,
  input  logic            st_vid_lost,
  input  logic            st_core_busy,
  input  logic            frame_done
);

  localparam logic [31:0] ID_VALUE = {24'h505243, 4'd1, 4'(LANES)};

  // ring node
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  prc_ring_node u_node (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .in_sop(ring_in_sop),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .out_sop(ring_out_sop),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // ring registers
  logic [8:0]  frame_rows_q;
  logic [23:0] age_t_q;
  logic [19:0] class_w_q;
  logic        gt_open_q;
  logic [7:0]  gt_addr_q;
  logic [31:0] gt_rdata_q;
  logic [11:0] trk_addr_q;
  logic [10:0] trk_rdata_q;
  logic [5:0]  sticky_q;
  logic [31:0] frames_q;
  logic [2:0]  live;

  // crossings, ring side
  logic        cfg_dirty_q;
  logic        cfg_start;
  logic        cfg_req;
  logic        cfg_ready;
  logic [8:0]  cfg_hold_frame_rows;
  logic [23:0] cfg_hold_age_t;
  logic [19:0] cfg_hold_class_w;
  logic        cfg_hold_gt_open;
  logic        cfg_ack;

  logic        gt_pending_q;
  logic        gt_hold_write;
  logic [7:0]  gt_hold_addr;
  logic [31:0] gt_hold_data;
  logic        gt_req;
  logic        gt_done;
  logic        gt_ack;
  logic [31:0] gt_core_rdata_q;

  logic        trk_pending_q;
  logic [11:0] trk_hold_addr;
  logic        trk_req;
  logic        trk_done;
  logic        trk_ack;
  logic [10:0] trk_core_rdata_q;

  logic        status_req;
  logic        status_req_seen;
  logic        status_ack_q;
  logic [5:0]  status_hold_events;
  logic [31:0] status_hold_frames;

  logic write_frame_rows;
  logic write_age_t;
  logic write_class_w;
  logic write_gt_ctrl;
  logic write_gt_addr;
  logic write_gt_wdata;
  logic write_gt_rreq;
  logic write_trk_addr;
  logic write_trk_rreq;
  logic write_status;
  logic gt_accept;
  logic gt_overrun;
  logic status_take;

  assign write_frame_rows = reg_write & (reg_addr == REG_FRAME_ROWS);
  assign write_age_t = reg_write & (reg_addr == REG_AGE_T);
  assign write_class_w = reg_write & (reg_addr == REG_CLASS_W);
  assign write_gt_ctrl = reg_write & (reg_addr == REG_GT_CTRL);
  assign write_gt_addr = reg_write & (reg_addr == REG_GT_ADDR);
  assign write_gt_wdata = reg_write & (reg_addr == REG_GT_WDATA);
  assign write_gt_rreq = reg_write & (reg_addr == REG_GT_RREQ);
  assign write_trk_addr = reg_write & (reg_addr == REG_TRK_ADDR);
  assign write_trk_rreq = reg_write & (reg_addr == REG_TRK_RREQ);
  assign write_status = reg_write & (reg_addr == REG_STATUS);

  assign gt_accept = (write_gt_wdata | write_gt_rreq) & !gt_pending_q;
  assign gt_overrun = (write_gt_wdata | write_gt_rreq) & gt_pending_q;
  assign status_take = status_req_seen & !status_ack_q;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_rows_q <= DEFAULT_FRAME_ROWS;
      age_t_q <= {DEFAULT_T3, DEFAULT_T2, DEFAULT_T1};
      class_w_q <= {DEFAULT_W3, DEFAULT_W2, DEFAULT_W1, DEFAULT_W0};
      gt_open_q <= 1'b0;
      gt_addr_q <= '0;
      trk_addr_q <= '0;
    end else begin
      if (write_frame_rows) begin
        frame_rows_q <= reg_wdata[8:0];
      end
      if (write_age_t) begin
        age_t_q <= reg_wdata[23:0];
      end
      if (write_class_w) begin
        class_w_q <= {reg_wdata[28:24], reg_wdata[20:16], reg_wdata[12:8], reg_wdata[4:0]};
      end
      if (write_gt_ctrl) begin
        gt_open_q <= reg_wdata[0];
      end
      if (write_gt_addr) begin
        gt_addr_q <= reg_wdata[7:0];
      end else if (gt_accept && write_gt_wdata) begin
        gt_addr_q <= gt_addr_q + 8'd1;
      end
      if (write_trk_addr) begin
        trk_addr_q <= reg_wdata[11:0];
      end
    end
  end

  // status; an event in the cycle of a clearing write stays set
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      sticky_q <= '0;
      frames_q <= '0;
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_seen;
      if (status_take) begin
        frames_q <= status_hold_frames;
      end
      for (int i = 0; i < 6; i++) begin
        if ((status_take && status_hold_events[i] && i != ST_GT_OVERRUN) || (i == ST_GT_OVERRUN && gt_overrun)) begin
          sticky_q[i] <= 1'b1;
        end else if (write_status && reg_wdata[i]) begin
          sticky_q[i] <= 1'b0;
        end
      end
    end
  end

  prc_sync #(
    .WIDTH(3)
  ) u_live_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d({st_core_busy, st_vid_lost, st_on_vid}),
    .q(live)
  );

  prc_sync u_status_req_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(status_req),
    .q(status_req_seen)
  );

  // register reads
  always_comb begin
    case (reg_addr)
      REG_ID: reg_rdata = ID_VALUE;
      REG_FRAME_ROWS: reg_rdata = {23'd0, frame_rows_q};
      REG_AGE_T: reg_rdata = {8'd0, age_t_q};
      REG_CLASS_W: reg_rdata = {3'd0, class_w_q[19:15], 3'd0, class_w_q[14:10], 3'd0, class_w_q[9:5], 3'd0, class_w_q[4:0]};
      REG_GT_CTRL: reg_rdata = {31'd0, gt_open_q};
      REG_GT_ADDR: reg_rdata = {24'd0, gt_addr_q};
      REG_GT_RDATA: reg_rdata = gt_rdata_q;
      REG_TRK_ADDR: reg_rdata = {20'd0, trk_addr_q};
      REG_TRK_RDATA: reg_rdata = {21'd0, trk_rdata_q};
      REG_STATUS: reg_rdata = {20'd0, live, gt_pending_q, 2'b00, sticky_q};
      REG_FRAMES: reg_rdata = frames_q;
      default: reg_rdata = '0;
    endcase
  end

  // configuration to the core, sent after a ring reset and again and again
  // while the core is in reset or in its tracker sweep. A core reset clears
  // the core's copy and may come while a copy is on its way, so copies keep
  // coming until the sweep that opens the ports has ended.
  assign cfg_start = cfg_dirty_q & cfg_ready;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      cfg_dirty_q <= 1'b1;
      cfg_hold_frame_rows <= DEFAULT_FRAME_ROWS;
      cfg_hold_age_t <= {DEFAULT_T3, DEFAULT_T2, DEFAULT_T1};
      cfg_hold_class_w <= {DEFAULT_W3, DEFAULT_W2, DEFAULT_W1, DEFAULT_W0};
      cfg_hold_gt_open <= 1'b0;
    end else begin
      cfg_dirty_q <= write_frame_rows | write_age_t | write_class_w | write_gt_ctrl | live[2] | (cfg_dirty_q & !cfg_start);
      if (cfg_start) begin
        cfg_hold_frame_rows <= frame_rows_q;
        cfg_hold_age_t <= age_t_q;
        cfg_hold_class_w <= class_w_q;
        cfg_hold_gt_open <= gt_open_q;
      end
    end
  end

  prc_handshake u_cfg_handshake (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .start(cfg_start),
    .ack(cfg_ack),
    .req(cfg_req),
    .ready(cfg_ready),
    .done()
  );

  // gain table access; one at a time, a second one is dropped
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      gt_pending_q <= 1'b0;
      gt_hold_write <= 1'b0;
      gt_hold_addr <= '0;
      gt_hold_data <= '0;
      gt_rdata_q <= '0;
    end else begin
      if (gt_accept) begin
        gt_pending_q <= 1'b1;
        gt_hold_write <= write_gt_wdata;
        gt_hold_addr <= gt_addr_q;
        gt_hold_data <= reg_wdata;
      end else if (gt_done) begin
        gt_pending_q <= 1'b0;
      end
      if (gt_done && !gt_hold_write) begin
        gt_rdata_q <= gt_core_rdata_q;
      end
    end
  end

  prc_handshake u_gt_handshake (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .start(gt_pending_q),
    .ack(gt_ack),
    .req(gt_req),
    .ready(),
    .done(gt_done)
  );

  // tracker read; a request while one is pending is dropped
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      trk_pending_q <= 1'b0;
      trk_hold_addr <= '0;
      trk_rdata_q <= '0;
    end else begin
      if (write_trk_rreq && !trk_pending_q) begin
        trk_pending_q <= 1'b1;
        trk_hold_addr <= trk_addr_q;
      end else if (trk_done) begin
        trk_pending_q <= 1'b0;
      end
      if (trk_done) begin
        trk_rdata_q <= trk_core_rdata_q;
      end
    end
  end

  prc_handshake u_trk_handshake (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .start(trk_pending_q),
    .ack(trk_ack),
    .req(trk_req),
    .ready(),
    .done(trk_done)
  );

  // core side: configuration shadow
  logic cfg_req_seen;
  logic cfg_load;

  prc_sync u_cfg_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(cfg_req),
    .q(cfg_req_seen)
  );

  assign cfg_load = cfg_req_seen & !cfg_ack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack <= 1'b0;
      cfg_frame_rows <= DEFAULT_FRAME_ROWS;
      cfg_age_t1 <= DEFAULT_T1;
      cfg_age_t2 <= DEFAULT_T2;
      cfg_age_t3 <= DEFAULT_T3;
      cfg_class_w <= {DEFAULT_W3, DEFAULT_W2, DEFAULT_W1, DEFAULT_W0};
      cfg_gt_open <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_seen;
      if (cfg_load) begin
        if (cfg_hold_frame_rows == 9'd0) begin
          cfg_frame_rows <= 9'd1;
        end else if (cfg_hold_frame_rows > 9'(MAX_ROWS)) begin
          cfg_frame_rows <= 9'(MAX_ROWS);
        end else begin
          cfg_frame_rows <= cfg_hold_frame_rows;
        end
        cfg_age_t1 <= cfg_hold_age_t[7:0];
        cfg_age_t2 <= cfg_hold_age_t[15:8];
        cfg_age_t3 <= cfg_hold_age_t[23:16];
        for (int i = 0; i < 4; i++) begin
          if (cfg_hold_class_w[5 * i +: 5] > 5'd16) begin
            cfg_class_w[i] <= 5'd16;
          end else begin
            cfg_class_w[i] <= cfg_hold_class_w[5 * i +: 5];
          end
        end
        cfg_gt_open <= cfg_hold_gt_open;
      end
    end
  end

  // core side: gain table and tracker requests
  logic gt_req_seen;
  logic gt_valid_q;
  logic gt_access_done;
  logic trk_req_seen;
  logic trk_valid_q;

  prc_sync u_gt_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(gt_req),
    .q(gt_req_seen)
  );

  prc_sync u_trk_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(trk_req),
    .q(trk_req_seen)
  );

  assign gt_access_done = gt_hold_write ? gt_wr_done : gt_rd_done;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gt_valid_q <= 1'b0;
      gt_ack <= 1'b0;
      gt_core_rdata_q <= '0;
      trk_valid_q <= 1'b0;
      trk_ack <= 1'b0;
      trk_core_rdata_q <= '0;
    end else begin
      if (gt_valid_q && gt_access_done) begin
        gt_valid_q <= 1'b0;
        gt_ack <= 1'b1;
        gt_core_rdata_q <= gt_rd_data;
      end else if (gt_req_seen && !gt_ack && !gt_valid_q) begin
        gt_valid_q <= 1'b1;
      end else if (gt_ack && !gt_req_seen) begin
        gt_ack <= 1'b0;
      end
      if (trk_valid_q && trk_rd_done) begin
        trk_valid_q <= 1'b0;
        trk_ack <= 1'b1;
        trk_core_rdata_q <= trk_rd_data;
      end else if (trk_req_seen && !trk_ack && !trk_valid_q) begin
        trk_valid_q <= 1'b1;
      end else if (trk_ack && !trk_req_seen) begin
        trk_ack <= 1'b0;
      end
    end
  end

  assign gt_wr_valid = gt_valid_q & gt_hold_write;
  assign gt_rd_valid = gt_valid_q & !gt_hold_write;
  assign gt_wr_addr = gt_hold_addr;
  assign gt_wr_data = gt_hold_data;
  assign gt_rd_addr = gt_hold_addr;
  assign trk_rd_valid = trk_valid_q;
  assign trk_rd_addr = trk_hold_addr;

  // core side: events and frame count to the ring
  logic [5:0]  events_q;
  logic [31:0] frame_count_q;
  logic        frames_dirty_q;
  logic        status_start;
  logic        status_ready;
  logic        status_ack;
  logic [5:0]  event_in;

  // bit 4 is the ring's own gt_overrun
  assign event_in = st_event & 6'b101111;
  assign status_ack = status_ack_q;
  assign status_start = status_ready & ((events_q != 6'd0) | frames_dirty_q);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      events_q <= '0;
      frame_count_q <= '0;
      frames_dirty_q <= 1'b1;
      status_hold_events <= '0;
      status_hold_frames <= '0;
    end else begin
      if (frame_done) begin
        frame_count_q <= frame_count_q + 32'd1;
      end
      frames_dirty_q <= frame_done | (frames_dirty_q & !status_start);
      if (status_start) begin
        status_hold_events <= events_q;
        status_hold_frames <= frame_count_q;
        events_q <= event_in;
      end else begin
        events_q <= events_q | event_in;
      end
    end
  end

  prc_handshake u_status_handshake (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .start(status_start),
    .ack(status_ack),
    .req(status_req),
    .ready(status_ready),
    .done()
  );

endmodule
