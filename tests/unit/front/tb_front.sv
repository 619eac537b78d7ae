`timescale 1ns/1ps

module tb_front #(
  parameter int LANE_COUNT = 4
);
  import prc_pkg::*;

  localparam int ROW_WORDS = TILE_LINES * LINE_WORDS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // clock and ring side
  logic        core_on_vid = 1'b1;
  logic        core_rate_sel = 1'b1;
  logic        core_vid_lost = 1'b0;
  logic        host_block = 1'b0;
  logic [8:0]  cfg_frame_rows = 9'd2;
  logic [7:0]  cfg_age_t1 = 8'd1;
  logic [7:0]  cfg_age_t2 = 8'd2;
  logic [7:0]  cfg_age_t3 = 8'd3;
  logic        cfg_gt_open = 1'b0;
  logic        gt_wr_valid = 1'b0;
  logic [7:0]  gt_wr_addr = '0;
  logic [31:0] gt_wr_data = '0;
  logic        gt_wr_done;
  logic        gt_rd_valid = 1'b0;
  logic [7:0]  gt_rd_addr = '0;
  logic        gt_rd_done;
  logic [31:0] gt_rd_data;
  logic        trk_rd_valid = 1'b0;
  logic [11:0] trk_rd_addr = '0;
  logic        trk_rd_done;
  logic [10:0] trk_rd_data;

  // streams
  logic [39:0] host_data = '0;
  logic        host_valid = 1'b0;
  logic        host_sof = 1'b0;
  logic        host_ready;
  logic [39:0] rb_data = '0;
  logic        rb_valid = 1'b0;
  logic        rb_sof = 1'b0;
  logic        rb_ready;
  logic        vid_hold;

  // back side
  logic        drain_ready = 1'b1;
  logic        lanes_idle;
  logic        drain_valid;
  logic [LANE_COUNT-1:0][39:0] drain_block;
  logic [LANE_COUNT-1:0][1:0]  drain_pix;
  logic [10:0] drain_x;
  logic [2:0]  drain_yi;
  logic        drain_sol;
  logic        drain_sof;
  logic        drain_row_first;
  logic        drain_row_last;
  logic [17:0] drain_cls_own;
  logic [17:0] drain_cls_above;
  logic [17:0] drain_cls_below;
  logic        copy_valid;
  logic [7:0]  copy_row;
  logic [29:0] copy_data;

  // front units, wired as in the top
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
  logic        sweep_busy;
  logic [1:0]  row_ready;
  logic        arm;
  logic        arm_set;
  logic        copy_start;
  logic        copy_done;
  logic        sig_match;
  logic        st_abandon_switch;
  logic        st_abandon_loss;
  logic        st_short_frame;
  logic        st_stray_word;
  logic        st_copy_skipped;

  prc_input u_input (.*);

  prc_line_buffer #(.LANE_COUNT(LANE_COUNT)) u_line_buffer (.*);

  prc_tile_crc u_tile_crc (.*);

  prc_region_tracker u_region_tracker (.*);

  prc_gain_table u_gain_table (.*);

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // test data
  function automatic logic [39:0] word_of(input int row, input int line, input int word, input int version);
    logic [63:0] mix;
    mix = 64'(row) * 64'h9E37_79B9_7F4A_7C15 + 64'(line) * 64'hC2B2_AE3D_27D4_EB4F + 64'(word) * 64'h1656_67B1_9E37_79F9 + 64'(version) * 64'hD6E8_FEB8_6659_FD93;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[39:0];
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [39:0] data);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < 40; i++) begin
      feedback = state[0] ^ data[i];
      state = (state >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return state;
  endfunction

  function automatic logic [31:0] tile_signature(input int row, input int column, input int version);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int line = 0; line < TILE_LINES; line++) begin
      for (int w = 0; w < TILE_WORDS; w++) begin
        state = crc_word(state, word_of(row, line, TILE_WORDS * column + w, version));
      end
    end
    return ~state;
  endfunction

  // reference region map
  int          version [TILES];
  logic [1:0]  model_class [TILES];
  logic [7:0]  model_age [TILES];
  logic        model_seen [TILES];
  logic [31:0] model_sig [TILES];
  int          model_t1 = DEFAULT_T1;
  int          model_t2 = DEFAULT_T2;
  int          model_t3 = DEFAULT_T3;

  function automatic void decide(input int tile, input logic [31:0] signature);
    logic [7:0] age;
    int         threshold;
    if (!model_seen[tile] || (signature != model_sig[tile])) begin
      model_class[tile] = 2'd0;
      model_age[tile] = 8'd0;
    end else begin
      age = (model_age[tile] == 8'hFF) ? 8'hFF : model_age[tile] + 8'd1;
      threshold = (model_class[tile] == 2'd0) ? model_t1 : (model_class[tile] == 2'd1) ? model_t2 : model_t3;
      model_age[tile] = age;
      if ((model_class[tile] != 2'd3) && (int'(age) >= threshold)) begin
        model_class[tile] = model_class[tile] + 2'd1;
      end
    end
    model_seen[tile] = 1'b1;
    model_sig[tile] = signature;
  endfunction

  function automatic logic [17:0] class_row(input int row);
    logic [17:0] classes;
    for (int c = 0; c < TILE_COLS; c++) begin
      classes[2*c +: 2] = model_class[TILE_COLS * row + c];
    end
    return classes;
  endfunction

  // rows expected at the drain, in order
  typedef struct {
    int          row;
    bit          first;
    bit          last;
    int          versions [TILE_COLS];
    logic [17:0] own;
    logic [17:0] below;
  } row_record;

  row_record expected_rows [$];
  int        drained_rows = 0;

  // pin-side latency record
  longint decision_pins [$];
  int     latency_max = 0;
  int     latency_count = 0;

  // frame source
  task automatic put_word(input bit from_host, input logic [39:0] data, input bit sof);
    if (from_host) begin
      host_data <= data;
      host_sof <= sof;
      host_valid <= 1'b1;
      do @(posedge clk); while (!host_ready);
      host_valid <= 1'b0;
      host_sof <= 1'b0;
    end else begin
      rb_data <= data;
      rb_sof <= sof;
      rb_valid <= 1'b1;
      do @(posedge clk); while (!rb_ready);
      rb_valid <= 1'b0;
      rb_sof <= 1'b0;
    end
  endtask

  int gap_percent = 0;

  // sends a frame of rows, or its first stop_after words; the model follows each word as it is taken
  task automatic send_frame(input int rows, input bit from_host, input int stop_after = -1);
    int sent;
    int tile;
    sent = 0;
    for (int row = 0; row < rows; row++) begin
      for (int line = 0; line < TILE_LINES; line++) begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          if (sent == stop_after) begin
            return;
          end
          tile = TILE_COLS * row + w / TILE_WORDS;
          while ((gap_percent > 0) && ($urandom_range(99) < gap_percent)) begin
            @(posedge clk);
          end
          put_word(from_host, word_of(row, line, w, version[tile]), sent == 0);
          if ((line == TILE_LINES - 1) && (w % TILE_WORDS == TILE_WORDS - 1)) begin
            decision_pins.push_back(cycle);
            decide(tile, tile_signature(row, w / TILE_WORDS, version[tile]));
          end
          sent++;
        end
      end
      begin
        row_record record;
        record.row = row;
        record.first = (row == 0);
        record.last = (row == rows - 1);
        for (int c = 0; c < TILE_COLS; c++) begin
          record.versions[c] = version[TILE_COLS * row + c];
        end
        record.own = class_row(row);
        record.below = (row == rows - 1) ? 18'd0 : class_row(row + 1);
        expected_rows.push_back(record);
      end
    end
  endtask

  // decision latency, pins to entry readable
  always @(posedge clk) begin
    if (rst_n && u_region_tracker.decision_write) begin
      if (decision_pins.size() == 0) begin
        fail("tracker decision write with no tile at the pins");
      end else begin
        int latency;
        latency = int'(cycle - decision_pins.pop_front()) + 1;
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > 8) begin
          fail($sformatf("decision latency %0d cycles", latency));
        end
      end
    end
  end

  // back model: lanes are busy for a few cycles after each group
  longint last_group = -100;
  assign lanes_idle = (cycle - last_group) > 4;

  int ready_percent = 100;

  always @(posedge clk) begin
    drain_ready <= ($urandom_range(99) < ready_percent);
  end

  // drain check
  row_record current;
  bit          in_row_drain = 0;
  int          expect_x = 0;
  int          expect_yi = 0;
  logic [17:0] previous_own;
  longint      frame_first_group = 0;
  longint      frame_last_group = 0;
  int          frame_groups = 0;
  int          copies_since_frame = 0;
  int          skips_since_frame = 0;
  bit          copy_seen_first = 0;

  always @(posedge clk) begin
    if (rst_n && drain_valid) begin
      last_group <= cycle;
      if (!in_row_drain) begin
        if (expected_rows.size() == 0) begin
          fail("group with no complete row expected");
        end else begin
          current = expected_rows.pop_front();
          in_row_drain = 1;
          expect_x = 0;
          expect_yi = 0;
          if (drain_cls_own !== current.own) begin
            fail($sformatf("row %0d own classes %05h, expected %05h", current.row, drain_cls_own, current.own));
          end
          if (!current.last && (drain_cls_below !== current.below)) begin
            fail($sformatf("row %0d below classes %05h, expected %05h", current.row, drain_cls_below, current.below));
          end
          if (!current.first && (drain_cls_above !== previous_own)) begin
            fail($sformatf("row %0d above classes %05h, expected %05h", current.row, drain_cls_above, previous_own));
          end
          if (current.first) begin
            if (copies_since_frame + skips_since_frame != 1) begin
              fail($sformatf("frame start after %0d copies and %0d skips", copies_since_frame, skips_since_frame));
            end
            copies_since_frame = 0;
            skips_since_frame = 0;
            frame_first_group = cycle;
            frame_groups = 0;
          end
        end
      end

      if (in_row_drain) begin
        if ((int'(drain_x) != expect_x) || (int'(drain_yi) != expect_yi)) begin
          fail($sformatf("group at x %0d line %0d, expected x %0d line %0d", drain_x, drain_yi, expect_x, expect_yi));
        end
        if ((drain_sol !== (expect_x == 0)) || (drain_sof !== ((expect_x == 0) && (expect_yi == 0) && current.first))) begin
          fail("line or frame start flag");
        end
        if ((drain_row_first !== current.first) || (drain_row_last !== current.last)) begin
          fail("row first or last flag");
        end
        for (int k = 0; k < LANE_COUNT; k++) begin
          int pixel;
          int word;
          logic [39:0] block;
          pixel = expect_x + k;
          word = pixel / 4;
          block = word_of(current.row, expect_yi, word, current.versions[word / TILE_WORDS]);
          if ((drain_block[k] !== block) || (int'(drain_pix[k]) != pixel % 4)) begin
            fail($sformatf("row %0d line %0d lane %0d pixel %0d block %010h/%0d, expected %010h/%0d", current.row, expect_yi, k, pixel, drain_block[k], drain_pix[k], block, pixel % 4));
          end
        end
        frame_groups++;
        frame_last_group = cycle;
        expect_x = expect_x + LANE_COUNT;
        if (expect_x == 4 * LINE_WORDS) begin
          expect_x = 0;
          expect_yi++;
          if (expect_yi == TILE_LINES) begin
            in_row_drain = 0;
            previous_own = current.own;
            drained_rows++;
          end
        end
      end
    end
  end

  // table copy check
  logic [31:0] table_model [256];
  int          copy_next = 0;
  bit          copy_running = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (copy_valid) begin
        if (!copy_running && (copy_row != 8'd0)) begin
          fail("copy does not start at row 0");
        end
        copy_running = 1;
        if ((int'(copy_row) != copy_next) || (copy_data !== table_model[copy_row][29:0])) begin
          fail($sformatf("copy row %0d data %08h, expected row %0d data %08h", copy_row, copy_data, copy_next, table_model[copy_next][29:0]));
        end
        if (!lanes_idle || drain_valid) begin
          fail("copy while groups are in flight");
        end
        copy_next++;
        if (copy_next == 256) begin
          copy_next = 0;
          copy_running = 0;
          copies_since_frame++;
          copy_seen_first = 1;
        end
      end
      if (copy_running && drain_valid) begin
        fail("group during the table copy");
      end
      // rows still to come out after the last copy read are three
      if (gt_wr_done && copy_running && (copy_next < 253)) begin
        fail("table write during the copy");
      end
      if (st_copy_skipped) begin
        skips_since_frame++;
        if (!cfg_gt_open) begin
          fail("copy skipped with open clear");
        end
      end
    end
  end

  // status events
  int count_switch = 0;
  int count_loss = 0;
  int count_short = 0;
  int count_stray = 0;
  int count_skipped = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      count_switch += int'(st_abandon_switch);
      count_loss += int'(st_abandon_loss);
      count_short += int'(st_short_frame);
      count_stray += int'(st_stray_word);
      count_skipped += int'(st_copy_skipped);
    end
  end

  // ring accesses
  task automatic ring_table_write(input int row, input logic [31:0] data);
    gt_wr_addr <= 8'(row);
    gt_wr_data <= data;
    gt_wr_valid <= 1'b1;
    do @(posedge clk); while (!gt_wr_done);
    gt_wr_valid <= 1'b0;
    table_model[row] = data;
  endtask

  task automatic ring_table_read(input int row, output logic [31:0] data);
    gt_rd_addr <= 8'(row);
    gt_rd_valid <= 1'b1;
    do @(posedge clk); while (!gt_rd_done);
    data = gt_rd_data;
    gt_rd_valid <= 1'b0;
  endtask

  task automatic ring_tracker_read(input int tile, output logic [10:0] data);
    trk_rd_addr <= 12'(tile);
    trk_rd_valid <= 1'b1;
    do @(posedge clk); while (!trk_rd_done);
    data = trk_rd_data;
    trk_rd_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic check_region_map(input int rows);
    logic [10:0] entry;
    for (int t = 0; t < TILE_COLS * rows; t++) begin
      ring_tracker_read(t, entry);
      if (entry !== {model_seen[t], model_age[t], model_class[t]}) begin
        fail($sformatf("tile %0d entry %03h, expected seen %0d age %0d class %0d", t, entry, model_seen[t], model_age[t], model_class[t]));
      end
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((expected_rows.size() != 0) || in_row_drain) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        fail("rows never drained");
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic set_thresholds(input int t1, input int t2, input int t3);
    cfg_age_t1 <= 8'(t1);
    cfg_age_t2 <= 8'(t2);
    cfg_age_t3 <= 8'(t3);
    model_t1 = t1;
    model_t2 = t2;
    model_t3 = t3;
  endtask

  task automatic change_tiles(input int rows, input int percent);
    for (int t = 0; t < TILE_COLS * rows; t++) begin
      if ($urandom_range(99) < percent) begin
        version[t]++;
      end
    end
  endtask

  // main sequence
  logic [31:0] readback;
  int          class_count [4];
  longint      switch_cycle;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      version[t] = 0;
      model_class[t] = 0;
      model_age[t] = 0;
      model_seen[t] = 0;
      model_sig[t] = 0;
    end
    for (int g = 0; g < 256; g++) begin
      table_model[g] = 'x;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // no transfer during the sweep
    repeat (100) @(posedge clk);
    if (host_ready || rb_ready || !sweep_busy) begin
      fail("port ready or sweep done too early");
    end
    while (sweep_busy) @(posedge clk);

    // table load over the ring
    for (int g = 0; g < 256; g++) begin
      ring_table_write(g, {2'(g), 10'(g + 512), 10'(1023 - g), 10'(g * 3)});
    end
    ring_table_read(77, readback);
    if (readback !== table_model[77]) begin
      fail($sformatf("table read %08h", readback));
    end

    // first frames: every tile refreshes, then the classes climb with the thresholds taken at sof
    set_thresholds(1, 2, 3);
    cfg_frame_rows <= 9'd3;
    cfg_gt_open <= 1'b1;
    @(posedge clk);
    send_frame(3, 1);
    wait_drained();
    if (copies_since_frame != 0 || !copy_seen_first) begin
      fail("first copy after reset did not run with open set");
    end

    // known tiles: row 0 column 0 and row 2 column 7 of the first frame, as given by an independent
    // CRC-32 of the words as bytes
    if ((tile_signature(0, 0, 0) !== 32'h8749D210) || (tile_signature(2, 7, 0) !== 32'h8666FD20)) begin
      fail("reference signature model");
    end
    if (u_tile_crc.u_sig_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][31:0] !== 32'h8749D210) begin
      fail("stored signature of tile 0");
    end
    if (u_tile_crc.u_sig_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[12][63:32] !== 32'h8666FD20) begin
      fail("stored signature of tile 25");
    end
    for (int f = 0; f < 5; f++) begin
      change_tiles(3, 10);
      send_frame(3, 1);
    end
    wait_drained();
    $display("copies skipped with open set: %0d", count_skipped);
    if (count_skipped != 5) begin
      fail("copies not skipped while open is set");
    end
    check_region_map(3);
    for (int t = 0; t < 27; t++) begin
      class_count[model_class[t]]++;
    end
    $display("classes after six frames: %0d %0d %0d %0d", class_count[0], class_count[1], class_count[2], class_count[3]);

    // open cleared: copies run again, and a ring write during the copy lands after it
    cfg_gt_open <= 1'b0;
    change_tiles(3, 30);
    fork
      send_frame(3, 1);
      begin
        while (!copy_valid) @(posedge clk);
        repeat (10) @(posedge clk);
        ring_table_write(5, 32'h1234_5678);
      end
    join
    wait_drained();
    ring_table_read(5, readback);
    if (readback !== 32'h1234_5678) begin
      fail("table write after the copy was lost");
    end

    // back-pressure at both ends
    gap_percent = 20;
    ready_percent = 60;
    change_tiles(3, 50);
    send_frame(3, 1);
    change_tiles(3, 50);
    send_frame(3, 1);
    wait_drained();
    check_region_map(3);
    // input slower than the lanes, so the word queue runs dry
    gap_percent = 60;
    ready_percent = 100;
    change_tiles(3, 50);
    send_frame(3, 1);
    wait_drained();
    gap_percent = 0;

    // short frame in the middle of row 1, and a stray word
    change_tiles(3, 50);
    send_frame(3, 1, ROW_WORDS + TILE_LINES * LINE_WORDS - 100);
    change_tiles(3, 50);
    send_frame(3, 1);
    wait_drained();
    if (count_short != 1) begin
      fail("short frame not reported");
    end
    put_word(1, 40'h12345, 0);
    repeat (5) @(posedge clk);
    if (count_stray != 1) begin
      fail("stray word not reported");
    end
    check_region_map(3);

    // rate switch during a host frame, then a readback frame from clk_osc
    send_frame(3, 1, 1000);
    core_rate_sel <= 1'b0;
    switch_cycle = cycle;
    @(posedge clk);
    #1;
    if (host_ready) begin
      fail("host_ready still high after the switch request");
    end
    if (vid_hold) begin
      fail("vid_hold held after host_ready dropped");
    end
    repeat (10) @(posedge clk);
    core_on_vid <= 1'b0;
    repeat (5) @(posedge clk);
    if (count_switch != 1) begin
      fail("switch abandon not reported");
    end
    change_tiles(3, 50);
    send_frame(3, 0);
    wait_drained();
    check_region_map(3);

    // back to clk_vid, then a clk_vid loss during a host frame
    core_rate_sel <= 1'b1;
    repeat (3) @(posedge clk);
    core_on_vid <= 1'b1;
    change_tiles(3, 50);
    send_frame(3, 1, 3000);
    #3;
    host_block = 1'b1;
    #1;
    if (host_ready || vid_hold) begin
      fail("host guard not cleared at once by the loss");
    end
    repeat (2) @(posedge clk);
    core_vid_lost <= 1'b1;
    core_on_vid <= 1'b0;
    repeat (5) @(posedge clk);
    if (count_loss != 1) begin
      fail("loss abandon not reported");
    end
    change_tiles(3, 50);
    send_frame(3, 0);
    wait_drained();
    host_block <= 1'b0;
    core_vid_lost <= 1'b0;
    core_rate_sel <= 1'b1;
    core_on_vid <= 1'b1;
    check_region_map(3);

    // one-row frames back to back, the row is its own below neighbour's reader
    cfg_frame_rows <= 9'd1;
    @(posedge clk);
    for (int f = 0; f < 4; f++) begin
      change_tiles(1, 30);
      send_frame(1, 1);
    end
    wait_drained();
    check_region_map(1);

    // core reset in the middle of a frame: the region map is cleared, and the first copy runs with open set
    cfg_frame_rows <= 9'd2;
    cfg_gt_open <= 1'b1;
    @(posedge clk);
    send_frame(2, 1, ROW_WORDS + 500);
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (host_ready || rb_ready || drain_valid || copy_valid) begin
      fail("port or lanes active during the core reset");
    end
    expected_rows.delete();
    decision_pins.delete();
    in_row_drain = 0;
    copy_running = 0;
    copy_next = 0;
    copies_since_frame = 0;
    skips_since_frame = 0;
    for (int t = 0; t < TILES; t++) begin
      model_class[t] = 0;
      model_age[t] = 0;
      model_seen[t] = 0;
    end
    model_t1 = DEFAULT_T1;
    model_t2 = DEFAULT_T2;
    model_t3 = DEFAULT_T3;
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    if (host_ready || !sweep_busy) begin
      fail("host port open in the first cycle after the core reset");
    end
    set_thresholds(1, 2, 3);
    count_skipped = 0;
    send_frame(2, 1);
    send_frame(2, 1);
    wait_drained();
    if (count_skipped != 1) begin
      fail("first copy after the core reset skipped, or the next one ran with open set");
    end
    check_region_map(2);
    cfg_gt_open <= 1'b0;

    // sustained frames, no gaps at either end
    cfg_frame_rows <= 9'd4;
    @(posedge clk);
    send_frame(4, 1);
    wait_drained();
    send_frame(4, 1);
    begin
      real line_cycles;
      wait_drained();
      line_cycles = real'(frame_last_group - frame_first_group + 1) / real'(4 * TILE_LINES);
      $display("sustained frame: %0d groups in %0d cycles, %0.2f cycles a line", frame_groups, frame_last_group - frame_first_group + 1, line_cycles);
      if (frame_groups != 4 * TILE_LINES * 4 * LINE_WORDS / LANE_COUNT) begin
        fail("group count of the sustained frame");
      end
      if (frame_last_group - frame_first_group + 1 != frame_groups) begin
        fail("gaps inside the sustained frame");
      end
    end

    // age saturates at 255 on a tile that never changes, while one tile changes every frame
    cfg_frame_rows <= 9'd1;
    @(posedge clk);
    for (int f = 0; f < 260; f++) begin
      version[4]++;
      send_frame(1, 1);
    end
    wait_drained();
    check_region_map(1);
    if ((model_age[0] != 8'hFF) || (model_class[0] != 2'd3) || (model_age[4] != 8'd0)) begin
      fail("saturation phase did not reach age 255");
    end

    $display("decisions %0d, longest latency from the pins to the entry readable %0d cycles", latency_count, latency_max);
    $display("rows drained %0d", drained_rows);
    if (decision_pins.size() != 0) begin
      fail("decisions never written");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
