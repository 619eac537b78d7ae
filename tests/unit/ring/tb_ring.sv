`timescale 1ns/1ps

module tb_ring;
  import prc_pkg::*;

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [8:0] cfg_frame_rows;
  logic [7:0] cfg_age_t1;
  logic [7:0] cfg_age_t2;
  logic [7:0] cfg_age_t3;
  logic [3:0][4:0] cfg_class_w;
  logic cfg_gt_open;
  logic gt_wr_valid;
  logic [7:0] gt_wr_addr;
  logic [31:0] gt_wr_data;
  logic gt_wr_done = 1'b0;
  logic gt_rd_valid;
  logic [7:0] gt_rd_addr;
  logic gt_rd_done = 1'b0;
  logic [31:0] gt_rd_data = '0;
  logic trk_rd_valid;
  logic [11:0] trk_rd_addr;
  logic trk_rd_done = 1'b0;
  logic [10:0] trk_rd_data = '0;
  logic [5:0] st_event = '0;
  logic st_on_vid = 1'b0;
  logic st_vid_lost = 1'b0;
  logic st_core_busy;
  logic frame_done = 1'b0;

  prc_ring dut (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .cfg_frame_rows(cfg_frame_rows),
    .cfg_age_t1(cfg_age_t1),
    .cfg_age_t2(cfg_age_t2),
    .cfg_age_t3(cfg_age_t3),
    .cfg_class_w(cfg_class_w),
    .cfg_gt_open(cfg_gt_open),
    .gt_wr_valid(gt_wr_valid),
    .gt_wr_addr(gt_wr_addr),
    .gt_wr_data(gt_wr_data),
    .gt_wr_done(gt_wr_done),
    .gt_rd_valid(gt_rd_valid),
    .gt_rd_addr(gt_rd_addr),
    .gt_rd_done(gt_rd_done),
    .gt_rd_data(gt_rd_data),
    .trk_rd_valid(trk_rd_valid),
    .trk_rd_addr(trk_rd_addr),
    .trk_rd_done(trk_rd_done),
    .trk_rd_data(trk_rd_data),
    .st_event(st_event),
    .st_on_vid(st_on_vid),
    .st_vid_lost(st_vid_lost),
    .st_core_busy(st_core_busy),
    .frame_done(frame_done)
  );

  // clocks, core at 125 MHz with a random phase against the ring
  realtime core_half = 4.0;
  always #25 clk_ring = !clk_ring;
  always #(core_half) clk_core = !clk_core;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
  endtask

  // core model: a tracker sweep after reset, then random access latency
  int sweep_count;
  int gt_delay;
  int trk_delay;
  int hold_gt_done = 0;
  logic [31:0] gain_table [256];
  logic [31:0] gt_writes [$];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      st_core_busy <= 1'b1;
      sweep_count <= 0;
    end else if (sweep_count < 20) begin
      sweep_count <= sweep_count + 1;
    end else begin
      st_core_busy <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    gt_wr_done <= 1'b0;
    gt_rd_done <= 1'b0;
    trk_rd_done <= 1'b0;
    if (rst_core_n && (gt_wr_valid || gt_rd_valid) && !gt_wr_done && !gt_rd_done) begin
      if (gt_delay == 0) begin
        gt_delay = 1 + ($urandom % 8) + hold_gt_done;
      end else if (gt_delay == 1) begin
        gt_delay = 0;
        if (gt_wr_valid) begin
          gain_table[gt_wr_addr] = gt_wr_data;
          gt_writes.push_back({gt_wr_addr, gt_wr_data[23:0]});
          gt_wr_done <= 1'b1;
        end else begin
          gt_rd_data <= gain_table[gt_rd_addr];
          gt_rd_done <= 1'b1;
        end
      end else begin
        gt_delay--;
      end
    end else if (!gt_wr_valid && !gt_rd_valid) begin
      gt_delay = 0;
    end
    if (rst_core_n && trk_rd_valid && !trk_rd_done) begin
      if (trk_delay == 0) begin
        trk_delay = 1 + ($urandom % 8);
      end else if (trk_delay == 1) begin
        trk_delay = 0;
        trk_rd_data <= 11'(trk_rd_addr * 3 + 5);
        trk_rd_done <= 1'b1;
      end else begin
        trk_delay--;
      end
    end
  end

  // ring stimulus and output capture
  logic [7:0] sent [7];
  logic [7:0] seen [7];
  logic seen_valid [7];
  logic seen_sop [7];

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  // drives bytes on consecutive cycles and samples the output one cycle later
  task automatic ring_bytes(input int count, input logic [7:0] bytes [7], input logic valid_mask [7], input logic sop_mask [7]);
    for (int i = 0; i <= count; i++) begin
      @(posedge clk_ring);
      #1;
      if (i < count) begin
        ring_in_data = bytes[i];
        ring_in_valid = valid_mask[i];
        ring_in_sop = sop_mask[i];
      end else begin
        ring_in_data = 8'h00;
        ring_in_valid = 1'b0;
        ring_in_sop = 1'b0;
      end
      if (i > 0) begin
        @(negedge clk_ring);
        seen[i - 1] = ring_out_data;
        seen_valid[i - 1] = ring_out_valid;
        seen_sop[i - 1] = ring_out_sop;
      end
    end
  endtask

  task automatic packet(input logic [7:0] node, input logic write, input logic [9:0] addr, input logic [31:0] data);
    logic valid_mask [7];
    logic sop_mask [7];
    sent[0] = node;
    sent[1] = addr[7:0];
    sent[2] = {write, 5'b00000, addr[9:8]};
    sent[3] = data[31:24];
    sent[4] = data[23:16];
    sent[5] = data[15:8];
    sent[6] = data[7:0];
    for (int i = 0; i < 7; i++) begin
      valid_mask[i] = 1'b1;
      sop_mask[i] = i == 0;
    end
    ring_bytes(7, sent, valid_mask, sop_mask);
    for (int i = 0; i < 7; i++) begin
      if (!seen_valid[i] || seen_sop[i] != (i == 0)) begin
        fail($sformatf("byte %0d of a packet left without its valid or sop", i));
      end
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
    packet(RING_NODE_ID, 1'b1, addr, data);
    if (seen[2] !== (sent[2] | 8'h40 | (expect_error ? 8'h20 : 8'h00))) begin
      fail($sformatf("write 0x%03x: byte 2 left as 0x%02x", addr, seen[2]));
    end
    for (int i = 1; i < 7; i++) begin
      if (i != 2 && seen[i] !== sent[i]) begin
        fail($sformatf("write 0x%03x: byte %0d changed", addr, i));
      end
    end
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] value, input logic expect_error = 1'b0);
    packet(RING_NODE_ID, 1'b0, addr, 32'hA5C3_5A3C);
    if (seen[2] !== (sent[2] | 8'h40 | (expect_error ? 8'h20 : 8'h00))) begin
      fail($sformatf("read 0x%03x: byte 2 left as 0x%02x", addr, seen[2]));
    end
    value = {seen[3], seen[4], seen[5], seen[6]};
  endtask

  task automatic check_reg(input logic [9:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", label, addr, value, expected));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic core_pulse(input logic [5:0] events, input logic frame);
    @(posedge clk_core);
    #0.5;
    st_event = events;
    frame_done = frame;
    @(posedge clk_core);
    #0.5;
    st_event = '0;
    frame_done = 1'b0;
  endtask

  task automatic expect_config(input logic [8:0] rows, input logic [23:0] age, input logic [19:0] weights, input logic open, input string label);
    if (cfg_frame_rows !== rows || {cfg_age_t3, cfg_age_t2, cfg_age_t1} !== age || cfg_class_w !== weights || cfg_gt_open !== open) begin
      fail($sformatf("%s: core configuration %0d 0x%06x 0x%05x %0d, expected %0d 0x%06x 0x%05x %0d", label,
                     cfg_frame_rows, {cfg_age_t3, cfg_age_t2, cfg_age_t1}, cfg_class_w, cfg_gt_open, rows, age, weights, open));
    end
  endtask

  localparam logic [19:0] DEFAULT_WEIGHTS = {DEFAULT_W3, DEFAULT_W2, DEFAULT_W1, DEFAULT_W0};
  localparam logic [23:0] DEFAULT_AGES = {DEFAULT_T3, DEFAULT_T2, DEFAULT_T1};

  // no output valid during a ring reset
  always @(negedge clk_ring) begin
    if (!rst_ring_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end
  end

  initial begin
    #2000000;
    fail("watchdog: the test did not finish");
    $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  logic [31:0] value;
  logic [7:0] bytes [7];
  logic valid_mask [7];
  logic sop_mask [7];

  initial begin
    foreach (gain_table[i]) begin
      gain_table[i] = '0;
    end
    #(($urandom % 8000) / 1000.0);
    ring_idle(3);
    rst_ring_n = 1'b1;
    wait_core(2);
    #0.5;
    rst_core_n = 1'b1;

    // first access right after the ring reset
    check_reg(REG_ID, {24'h505243, 4'd1, 4'(LANES)}, "ID after reset");
    check_reg(REG_FRAME_ROWS, 32'd300, "FRAME_ROWS default");
    check_reg(REG_AGE_T, {8'd0, DEFAULT_AGES}, "AGE_T default");
    check_reg(REG_CLASS_W, 32'h100B_0600, "CLASS_W default");
    check_reg(REG_GT_CTRL, 32'd0, "GT_CTRL default");
    check_reg(REG_FRAMES, 32'd0, "FRAMES default");
    ring_idle(5);
    check_reg(REG_STATUS, 32'd0, "STATUS after the sweep");
    expect_config(9'd300, DEFAULT_AGES, DEFAULT_WEIGHTS, 1'b0, "defaults");

    // packets for another node and idle bytes pass unchanged
    for (int n = 0; n < 20; n++) begin
      for (int i = 0; i < 7; i++) begin
        bytes[i] = 8'($urandom);
        valid_mask[i] = ($urandom % 4) != 0;
        sop_mask[i] = i == 0;
      end
      bytes[0] = (bytes[0] == RING_NODE_ID) ? 8'h22 : bytes[0];
      ring_bytes(7, bytes, valid_mask, sop_mask);
      for (int i = 0; i < 7; i++) begin
        if (seen[i] !== bytes[i] || seen_valid[i] !== valid_mask[i] || seen_sop[i] !== sop_mask[i]) begin
          fail($sformatf("pass-through byte %0d changed", i));
        end
      end
    end

    // configuration writes reach the core, clamped
    write_reg(REG_FRAME_ROWS, 32'd5);
    write_reg(REG_AGE_T, 32'hFF_030201);
    write_reg(REG_CLASS_W, 32'h1F0A_0401);
    write_reg(REG_GT_CTRL, 32'd1);
    check_reg(REG_FRAME_ROWS, 32'd5, "FRAME_ROWS written");
    check_reg(REG_AGE_T, 32'h00_030201, "AGE_T written");
    check_reg(REG_CLASS_W, 32'h1F0A_0401, "CLASS_W written");
    ring_idle(8);
    expect_config(9'd5, 24'h030201, {5'd16, 5'd10, 5'd4, 5'd1}, 1'b1, "after writes");
    write_reg(REG_FRAME_ROWS, 32'd0);
    ring_idle(8);
    expect_config(9'd1, 24'h030201, {5'd16, 5'd10, 5'd4, 5'd1}, 1'b1, "FRAME_ROWS 0");
    write_reg(REG_FRAME_ROWS, 32'd400);
    ring_idle(8);
    check_reg(REG_FRAME_ROWS, 32'd400, "FRAME_ROWS 400 reads back");
    expect_config(9'd300, 24'h030201, {5'd16, 5'd10, 5'd4, 5'd1}, 1'b1, "FRAME_ROWS 400");
    write_reg(REG_GT_CTRL, 32'd0);

    // errors change nothing
    read_reg(10'h00E, value, 1'b1);
    if (value !== 32'hA5C3_5A3C) begin
      fail("read of a missing register changed the data");
    end
    read_reg(10'h100, value, 1'b1);
    write_reg(REG_ID, 32'h1234_5678, 1'b1);
    write_reg(REG_FRAMES, 32'h1234_5678, 1'b1);
    write_reg(10'h3FF, 32'h1234_5678, 1'b1);
    check_reg(REG_ID, {24'h505243, 4'd1, 4'(LANES)}, "ID after a refused write");
    check_reg(REG_FRAMES, 32'd0, "FRAMES after a refused write");
    check_reg(REG_GT_WDATA, 32'd0, "write-only register reads 0");

    // cut packets are not acted on
    for (int cut = 3; cut < 7; cut++) begin
      bytes = '{RING_NODE_ID, 8'(REG_FRAME_ROWS), 8'h80, 8'h00, 8'h00, 8'h00, 8'h09};
      for (int i = 0; i < 7; i++) begin
        valid_mask[i] = 1'b1;
        sop_mask[i] = (i == 0) || (i == cut && cut != 5);
      end
      if (cut == 5) begin
        valid_mask[5] = 1'b0;
      end
      ring_bytes(7, bytes, valid_mask, sop_mask);
    end
    check_reg(REG_FRAME_ROWS, 32'd400, "after cut packets");

    // gain table writes and reads
    write_reg(REG_GT_ADDR, 32'd10);
    for (int i = 0; i < 3; i++) begin
      write_reg(REG_GT_WDATA, 32'hC000_0000 + i);
      ring_idle(6);
    end
    check_reg(REG_GT_ADDR, 32'd13, "GT_ADDR after three writes");
    if (gt_writes.size() != 3 || gt_writes[0] !== {8'd10, 24'd0} || gt_writes[2] !== {8'd12, 24'd2}) begin
      fail($sformatf("gain table writes: %0d seen", gt_writes.size()));
    end
    write_reg(REG_GT_ADDR, 32'd11);
    write_reg(REG_GT_RREQ, 32'd0);
    ring_idle(6);
    check_reg(REG_GT_RDATA, 32'hC000_0001, "GT_RDATA");

    // a second access while one is pending is dropped
    hold_gt_done = 200;
    write_reg(REG_GT_ADDR, 32'd20);
    write_reg(REG_GT_WDATA, 32'h1111_1111);
    check_reg(REG_STATUS, 32'h100, "gt_busy while pending");
    write_reg(REG_GT_WDATA, 32'h2222_2222);
    write_reg(REG_GT_RREQ, 32'd0);
    check_reg(REG_GT_ADDR, 32'd21, "GT_ADDR after a dropped write");
    check_reg(REG_STATUS, 32'h110, "gt_overrun and gt_busy");
    hold_gt_done = 0;
    ring_idle(60);
    check_reg(REG_STATUS, 32'h010, "gt_busy cleared");
    write_reg(REG_STATUS, 32'h010);
    check_reg(REG_STATUS, 32'h000, "gt_overrun cleared");
    if (gain_table[20] !== 32'h1111_1111 || gain_table[21] !== 32'h0) begin
      fail("dropped write reached the table");
    end

    // tracker read
    write_reg(REG_TRK_ADDR, 32'd2699);
    write_reg(REG_TRK_RREQ, 32'd0);
    ring_idle(6);
    check_reg(REG_TRK_RDATA, {21'd0, 11'(2699 * 3 + 5)}, "TRK_RDATA");

    // status events, live bits and frames
    core_pulse(6'b111111, 1'b1);
    core_pulse(6'b000001, 1'b1);
    core_pulse(6'b000000, 1'b1);
    st_on_vid = 1'b1;
    st_vid_lost = 1'b1;
    ring_idle(6);
    check_reg(REG_STATUS, 32'h62F, "events and live bits");
    check_reg(REG_FRAMES, 32'd3, "FRAMES");
    write_reg(REG_STATUS, 32'h0000_0FFF);
    check_reg(REG_STATUS, 32'h600, "sticky bits cleared");
    st_vid_lost = 1'b0;

    // ring reset alone, in mid-packet
    write_reg(REG_FRAME_ROWS, 32'd9);
    ring_idle(8);
    expect_config(9'd9, 24'h030201, {5'd16, 5'd10, 5'd4, 5'd1}, 1'b0, "before ring reset");
    bytes = '{RING_NODE_ID, 8'(REG_CLASS_W), 8'h80, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 7; i++) begin
      valid_mask[i] = 1'b1;
      sop_mask[i] = i == 0;
    end
    fork
      ring_bytes(7, bytes, valid_mask, sop_mask);
      begin
        repeat (3) @(posedge clk_ring);
        #7;
        rst_ring_n = 1'b0;
      end
    join
    ring_idle(4);
    expect_config(9'd9, 24'h030201, {5'd16, 5'd10, 5'd4, 5'd1}, 1'b0, "core keeps its configuration in a ring reset");
    @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    check_reg(REG_FRAME_ROWS, 32'd300, "first access after ring reset");
    ring_idle(8);
    expect_config(9'd300, DEFAULT_AGES, DEFAULT_WEIGHTS, 1'b0, "defaults after ring reset");

    // core reset alone, with a table write pending
    st_on_vid = 1'b0;
    write_reg(REG_AGE_T, 32'h00_070605);
    ring_idle(8);
    hold_gt_done = 40;
    write_reg(REG_GT_ADDR, 32'd30);
    write_reg(REG_GT_WDATA, 32'h3333_3333);
    wait_core(3);
    #0.5;
    rst_core_n = 1'b0;
    wait_core(2);
    expect_config(9'd300, DEFAULT_AGES, DEFAULT_WEIGHTS, 1'b0, "core reset clears its configuration");
    ring_idle(4);
    check_reg(REG_STATUS, 32'h900, "core_reset and gt_busy during core reset");
    hold_gt_done = 0;
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    ring_idle(10);
    expect_config(9'd300, 24'h070605, DEFAULT_WEIGHTS, 1'b0, "configuration sent again after core reset");
    check_reg(REG_STATUS, 32'h000, "after core reset");
    if (gain_table[30] !== 32'h3333_3333) begin
      fail("table write pending over a core reset was lost");
    end
    check_reg(REG_FRAMES, 32'd0, "FRAMES after core reset");

    // traffic across random resets of either side
    for (int n = 0; n < 30; n++) begin
      core_half = 4.0 + (n % 3) * 4.5;
      write_reg(REG_GT_ADDR, 32'(n));
      write_reg(REG_GT_WDATA, 32'h5000_0000 + n);
      if (n % 2 == 0) begin
        wait_core($urandom % 12);
        #0.5;
        rst_core_n = 1'b0;
        wait_core(1 + $urandom % 4);
        #0.5;
        rst_core_n = 1'b1;
      end else begin
        write_reg(REG_FRAME_ROWS, 32'd100 + n);
      end
      ring_idle(40);
      if (gain_table[n] !== 32'h5000_0000 + n) begin
        fail($sformatf("table write %0d lost across a reset", n));
      end
    end
    check_reg(REG_FRAME_ROWS, 32'd129, "FRAME_ROWS after traffic");
    ring_idle(10);
    expect_config(9'd129, 24'h070605, DEFAULT_WEIGHTS, 1'b0, "after traffic");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d errors", errors);
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
