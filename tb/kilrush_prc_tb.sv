`timescale 1ns/1ps

// runs, one plusargs entry each:
//   "+test=workload +seed=1", "+test=rate_switch +seed=2", "+test=pulses +seed=3",
//   "+test=resets +seed=4", "+test=vid_stop +seed=5", "+test=abandon +seed=6",
//   "+test=seam +seed=7", "+test=stalls +seed=8", "+test=framing +seed=9",
//   "+test=ring +seed=10", "+test=bus +seed=11", "+test=low_rate +seed=12"

module kilrush_prc_tb;

  import prc_model_pkg::*;

  localparam int LANES    = prc_pkg::LANES;
  localparam int CHAINS   = prc_pkg::SCAN_CHAINS;
  localparam int BUS_BITS = prc_pkg::BUS_WIDTH;

  localparam int HOST = 0;
  localparam int READBACK = 1;

  localparam int SOURCE_VID = 1;
  localparam int SOURCE_OSC = 2;

  // ports
  logic                clk_vid = 1'b0;
  logic                clk_osc = 1'b0;
  logic                clk_ring = 1'b0;
  logic                scan_clk = 1'b0;
  logic                rst_vid_n = 1'b1;
  logic                rst_core_n = 1'b1;
  logic                rst_ring_n = 1'b1;
  logic                rate_sel = 1'b1;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic [BUS_BITS-1:0] bus_in = '0;
  wire  [BUS_BITS-1:0] bus_out;
  logic [39:0]         host_data = '0;
  logic                host_valid = 1'b0;
  logic                host_sof = 1'b0;
  wire                 host_ready;
  logic [39:0]         rb_data = '0;
  logic                rb_valid = 1'b0;
  logic                rb_sof = 1'b0;
  wire                 rb_ready;
  wire                 clk_core_rb;
  wire  [119:0]        px_data;
  wire                 px_valid;
  wire                 px_sof;
  wire                 px_sol;
  wire  [17:0]         px_rate;
  logic                px_ready = 1'b1;
  wire                 clk_core_px;
  logic [7:0]          ring_in_data = '0;
  logic                ring_in_valid = 1'b0;
  logic                ring_in_sop = 1'b0;
  wire  [7:0]          ring_out_data;
  wire                 ring_out_valid;
  wire                 ring_out_sop;

  kilrush_prc dut (
    .clk_vid        (clk_vid),
    .clk_osc        (clk_osc),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_vid_n      (rst_vid_n),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .rate_sel       (rate_sel),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_sof       (host_sof),
    .host_ready     (host_ready),
    .rb_data        (rb_data),
    .rb_valid       (rb_valid),
    .rb_sof         (rb_sof),
    .rb_ready       (rb_ready),
    .clk_core_rb    (clk_core_rb),
    .px_data        (px_data),
    .px_valid       (px_valid),
    .px_sof         (px_sof),
    .px_sol         (px_sol),
    .px_rate        (px_rate),
    .px_ready       (px_ready),
    .clk_core_px    (clk_core_px),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );

  prc_model model;
  string    test_name = "workload";
  int       seed = 1;
  real      period_ns = 8.0;
  bit       failed = 1'b0;
  bit       armed = 1'b0;
  bit       clocks_go = 1'b0;
  bit       fail_counting = 1'b0;
  int       fail_count = 0;

  // while fail_counting is set (the short resets with +keep_going) a failure is counted and the run goes on
  function automatic void fail(string reason);
    if (fail_counting) begin
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
      fail_count++;
      return;
    end
    if (!failed)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void stage(string name);
    $display("%0.1f ns: %s", $realtime, name);
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(100000)) / 100000.0;
  endfunction

  // clock sources
  real     vid_half = 4.0;
  bit      vid_run = 1'b1;
  realtime vid_rise_time = -1.0;
  realtime vid_fall_time = -1.0;
  real     osc_half = 12.5;
  realtime osc_rise_time = -1.0;
  realtime osc_fall_time = -1.0;
  bit      scan_run = 1'b0;
  real     ring_half = 25.0;

  initial begin
    wait (clocks_go);
    forever begin
      #(vid_half);
      if (vid_run) begin
        if (clk_vid) begin
          vid_fall_time = $realtime;
          clk_vid = 1'b0;
        end else begin
          vid_rise_time = $realtime;
          clk_vid = 1'b1;
        end
      end
    end
  end

  initial begin
    wait (clocks_go);
    #(real'(2 * $urandom_range(6000) + 1) / 1000.0);
    forever begin
      #(osc_half);
      if (clk_osc) begin
        osc_fall_time = $realtime;
        clk_osc = 1'b0;
      end else begin
        osc_rise_time = $realtime;
        clk_osc = 1'b1;
      end
    end
  end

  initial begin
    wait (clocks_go);
    #(random_ns(0.0, 20.0));
    forever #(ring_half) clk_ring = ~clk_ring;
  end

  initial begin
    wait (clocks_go);
    wait (scan_run);
    forever #20.0 scan_clk = ~scan_clk;
  end

  // clk_core_px: source of every edge, phases, switch timing
  bit switch_deferred = 1'b0;
  realtime core_edge_time = -1.0;
  realtime vid_core_rise_time = -1.0;
  int      core_rise_source = 0;
  int      core_source = 0;
  bit      core_armed = 1'b0;
  bit      core_reset_active = 1'b0;
  real     min_phase = 1.0e9;
  bit      changes_allowed = 1'b0;
  bit      loss_pending = 1'b0;
  int      source_changes = 0;
  bit      switch_pending = 1'b0;
  int      switch_target = 0;
  realtime switch_start = 0.0;
  real     switch_osc_period = 25.0;
  real     switch_cycles = 0.0;
  real     switch_worst = 0.0;
  bit      switch_bounded = 1'b1;
  realtime loss_start = 0.0;
  real     loss_worst = 0.0;
  bit      loss_guard_checked = 1'b0;

  always @(posedge clk_core_px or negedge clk_core_px) begin
    realtime now;
    int source;
    int running;
    now = $realtime;
    if (core_armed && core_edge_time >= 0.0 && rb_edge_time != core_edge_time && rb_edge_time != now)
      fail($sformatf("clk_core_rb edges differ from clk_core_px (%0.3f %0.3f)", rb_edge_time, core_edge_time));
    if (clk_core_px === 1'b1)
      source = (now == vid_rise_time ? SOURCE_VID : 0) | (now == osc_rise_time ? SOURCE_OSC : 0);
    else if (clk_core_px === 1'b0)
      source = (now == vid_fall_time ? SOURCE_VID : 0) | (now == osc_fall_time ? SOURCE_OSC : 0);
    else
      source = -1;

    if (core_armed) begin
      if (source < 0)
        fail("clk_core_px is unknown");
      // a vid leg stopped high is forced low by the loss detector, off any clk_vid edge
      if (source == 0 && !(loss_pending && clk_core_px === 1'b0 && vid_run == 1'b0))
        fail("clk_core_px edge matches no edge of clk_vid or clk_osc");
      if (core_edge_time >= 0.0) begin
        if (now - core_edge_time < min_phase)
          min_phase = now - core_edge_time;
        if (now - core_edge_time < 3.999)
          fail($sformatf("clk_core_px phase of %0.3f ns", now - core_edge_time));
      end
      if (clk_core_px === 1'b1 && core_reset_active)
        fail("clk_core_px rose during a core reset");
      if (clk_core_px === 1'b1 && (source & SOURCE_VID) == 0 && host_valid === 1'b1 && host_ready === 1'b1)
        fail("host_valid and host_ready high at a clk_core_px edge from clk_osc");
    end
    core_edge_time = now;

    if (clk_core_px === 1'b1 && source > 0) begin
      if ((source & SOURCE_VID) != 0)
        vid_core_rise_time = now;
      core_rise_source = source;
      running = source;
      if (source == (SOURCE_VID | SOURCE_OSC))
        running = core_source != 0 ? core_source : SOURCE_VID;
      if (core_armed && core_source != 0 && running != core_source) begin
        if (!changes_allowed && !switch_pending && !loss_pending)
          fail("clk_core_px changed its source with no switch");
        if (loss_pending && running == SOURCE_OSC) begin
          if (host_ready !== 1'b0)
            fail("host_ready high at the first clk_osc edge after clk_vid stopped");
          loss_guard_checked = 1'b1;
          if ((now - loss_start) / (2.0 * osc_half) > loss_worst)
            loss_worst = (now - loss_start) / (2.0 * osc_half);
          loss_pending = 1'b0;
          model.vid_loss();
        end else if (running == SOURCE_VID)
          switch_deferred = 1'b1;
        else
          model.rate_switch();
        source_changes++;
      end
      if (switch_pending && running == switch_target && core_armed) begin
        switch_cycles = (now - switch_start) / switch_osc_period;
        if (switch_cycles > switch_worst)
          switch_worst = switch_cycles;
        if (switch_bounded && switch_cycles > 4.0)
          fail($sformatf("rate switch took %0.2f clk_osc cycles", switch_cycles));
        switch_pending = 1'b0;
      end
      core_source = running;
    end
  end

  realtime rb_edge_time = -1.0;

  always @(posedge clk_core_rb or negedge clk_core_rb)
    rb_edge_time = $realtime;


  // host stream
  logic [40:0] host_queue [$];
  bit          host_enable = 1'b0;
  bit          host_withdraw = 1'b0;
  bit          host_flush = 1'b0;
  int          host_gap_percent = 0;
  int          host_accepted = 0;
  realtime     host_first_after_reset = -1.0;
  bit          host_watch_reset = 1'b0;

  realtime host_taken_time = -1.0;
  bit      host_taken = 1'b0;

  always @(posedge clk_vid) begin
    logic [40:0] word;
    host_taken = 1'b0;
    if (armed) begin
      if (host_ready !== 1'b0 && host_ready !== 1'b1)
        fail("host_ready is unknown");
      if (core_reset_active && host_ready !== 1'b0)
        fail("host_ready high during a core reset");
      host_taken = host_valid === 1'b1 && host_ready === 1'b1;
      if (host_watch_reset && host_ready === 1'b1) begin
        if (!host_taken || host_sof !== 1'b1)
          fail("first host_ready cycle after the core reset took no sof word");
        host_first_after_reset = $realtime;
        host_watch_reset = 1'b0;
      end
    end
    if (host_taken) begin
      word = host_queue.pop_front();
      host_accepted++;
      host_taken_time = $realtime;
      model.input_word(word[39:0], word[40]);
    end
  end

  always @(negedge clk_vid) begin
    if (host_taken && vid_core_rise_time != host_taken_time)
      fail("host word accepted with no clk_core_px edge from clk_vid");
    if (host_flush || (host_withdraw && host_ready === 1'b0)) begin
      host_queue.delete();
      host_flush = 1'b0;
      host_withdraw = 1'b0;
    end
    if (host_enable && host_queue.size() > 0
        && ((host_valid && !host_taken) || $urandom_range(99) >= host_gap_percent)) begin
      host_valid <= 1'b1;
      host_data <= host_queue[0][39:0];
      host_sof <= host_queue[0][40];
    end else begin
      host_valid <= 1'b0;
      host_data <= {$urandom, $urandom};
      host_sof <= 1'b0;
    end
    host_taken = 1'b0;
  end

  // readback stream, served like a frame memory on clk_core_rb
  logic [40:0] rb_queue [$];
  bit          rb_enable = 1'b0;
  bit          rb_withdraw = 1'b0;
  bit          rb_flush = 1'b0;
  int          rb_gap_percent = 0;
  int          rb_accepted = 0;

  bit rb_taken = 1'b0;

  always @(posedge clk_core_rb) begin
    logic [40:0] word;
    rb_taken = 1'b0;
    if (core_armed && core_reset_active)
      fail("clk_core_rb rose during a core reset");
    if (armed) begin
      if (rb_ready !== 1'b0 && rb_ready !== 1'b1)
        fail("rb_ready is unknown");
      if (core_reset_active && rb_ready !== 1'b0)
        fail("rb_ready high during a core reset");
      rb_taken = rb_valid === 1'b1 && rb_ready === 1'b1;
    end
    if (rb_taken) begin
      word = rb_queue.pop_front();
      rb_accepted++;
      model.input_word(word[39:0], word[40]);
    end
  end

  // rb_ready may stay high for the first three clk_core edges from clk_vid,
  // until the core's synchronizers see the switch, and the words taken there
  // still belong to the frame that the switch abandons
  localparam int RB_VID_EDGES = 3;

  int rb_vid_edges = 0;

  always @(negedge clk_core_rb) begin
    if ((core_rise_source & SOURCE_OSC) != 0)
      rb_vid_edges = 0;
    else
      rb_vid_edges++;
    if (rb_taken && (core_rise_source & SOURCE_OSC) == 0 && rb_vid_edges > RB_VID_EDGES)
      fail("readback word taken on a clk_core edge from clk_vid after the core saw the switch");
    if (switch_deferred && rb_vid_edges >= RB_VID_EDGES) begin
      model.rate_switch();
      switch_deferred = 1'b0;
    end
    if (rb_flush || (rb_withdraw && rb_ready === 1'b0)) begin
      rb_queue.delete();
      rb_flush = 1'b0;
      rb_withdraw = 1'b0;
    end
    if (rb_enable && rb_queue.size() > 0
        && ((rb_valid && !rb_taken) || $urandom_range(99) >= rb_gap_percent)) begin
      rb_valid <= 1'b1;
      rb_data <= rb_queue[0][39:0];
      rb_sof <= rb_queue[0][40];
    end else begin
      rb_valid <= 1'b0;
      rb_data <= {$urandom, $urandom};
      rb_sof <= 1'b0;
    end
    rb_taken = 1'b0;
  end

  // pixel sink
  int      ready_mode = 0;
  int      ready_percent = 100;
  int      stall_left = 0;
  int      long_stalls = 0;
  int      long_stalls_done = 0;
  longint  sink_cycles = 0;
  int      beats_checked = 0;
  int      px_frames_seen = 0;
  longint  frame_first_cycle = 0;
  real     line_cycles_worst = 0.0;
  int      frames_measured = 0;
  bit      measure_lines = 1'b0;

  always @(posedge clk_core_px) begin
    beat_t expect_data;
    bit expect_sol;
    bit expect_sof;
    class_row_t expect_rate;
    sink_cycles++;
    if (armed) begin
      if (px_valid !== 1'b0 && px_valid !== 1'b1)
        fail("px_valid is unknown");
      if (core_reset_active && px_valid !== 1'b0)
        fail("px_valid high during a core reset");
      if (px_valid === 1'b1 && px_ready === 1'b1) begin
        if (!model.next_beat(expect_data, expect_sol, expect_sof, expect_rate))
          fail("pixel beat with none expected");
        if (px_sof !== expect_sof || px_sol !== expect_sol)
          fail($sformatf("beat %0d: px_sof %b px_sol %b, expected %b %b",
                         beats_checked, px_sof, px_sol, expect_sof, expect_sol));
        if (px_data !== expect_data)
          fail($sformatf("beat %0d (row %0d line %0d beat %0d): px_data %h, expected %h", beats_checked,
                         model.drain == null ? -1 : model.drain.row, model.out_line,
                         model.out_beat - 1, px_data, expect_data));
        if (expect_sol && px_rate !== expect_rate)
          fail($sformatf("px_rate %h, expected %h", px_rate, expect_rate));
        if (expect_sof) begin
          px_frames_seen++;
          frame_first_cycle = sink_cycles;
        end
        if (model.drain == null && model.last_row_done && measure_lines) begin
          if (real'(sink_cycles - frame_first_cycle + 1) / real'(8 * model.last_frame_rows) > line_cycles_worst)
            line_cycles_worst = real'(sink_cycles - frame_first_cycle + 1) / real'(8 * model.last_frame_rows);
          frames_measured++;
        end
        beats_checked++;
      end
    end
  end

  always @(negedge clk_core_px) begin
    case (ready_mode)
      0: px_ready <= 1'b1;
      1: px_ready <= $urandom_range(99) < ready_percent;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          px_ready <= 1'b0;
        end else if (long_stalls != long_stalls_done) begin
          long_stalls_done = long_stalls;
          stall_left = $urandom_range(3000, 1000);
          px_ready <= 1'b0;
        end else
          px_ready <= $urandom_range(99) < ready_percent;
      end
    endcase
  end

  // frame-memory write bus
  logic [BUS_BITS-1:0] bus_sent [2];
  int      bus_edges_since_release = 0;
  int      bus_fill_edge = 0;
  int      bus_fill_worst = 0;
  int      bus_words = 0;
  bit      bus_reset_seen = 1'b0;
  int      bus_resets = 0;
  int      bus_resets_seen = 0;

  function automatic logic [BUS_BITS-1:0] random_bus();
    logic [BUS_BITS-1:0] value;
    for (int i = 0; i < BUS_BITS; i += 32)
      value[i +: 32] = $urandom;
    value[0] = 1'b1;
    return value;
  endfunction

  always @(posedge clk_vid) begin
    if (bus_resets != bus_resets_seen) begin
      bus_resets_seen = bus_resets;
      bus_edges_since_release = 0;
      bus_fill_edge = 0;
    end
    if (armed) begin
      if (rst_vid_n === 1'b0) begin
        if (bus_out !== '0)
          fail("bus_out not 0 during rst_vid_n");
        bus_edges_since_release = 0;
        bus_fill_edge = 0;
      end else begin
        bus_edges_since_release++;
        if (bus_edges_since_release <= 2) begin
          if (bus_out !== '0)
            fail("bus_out not 0 within two edges of the rst_vid_n release");
        end else if (bus_fill_edge == 0) begin
          if (bus_sent[1] !== '0 && bus_out === bus_sent[1]) begin
            bus_fill_edge = bus_edges_since_release;
            if (bus_fill_edge > bus_fill_worst)
              bus_fill_worst = bus_fill_edge;
            if (bus_reset_seen && bus_fill_edge > 3)
              $display("note: first bus word after rst_vid_n release left at edge %0d", bus_fill_edge);
          end else if (bus_out !== '0)
            fail("bus_out is neither 0 nor bus_in of two edges before, after rst_vid_n");
          else if (bus_edges_since_release > 5)
            fail("bus_out still 0 five edges after the rst_vid_n release");
        end else begin
          if (bus_out !== bus_sent[1])
            fail($sformatf("bus_out %h, expected %h", bus_out, bus_sent[1]));
          bus_words++;
        end
      end
    end
    bus_sent[1] = bus_sent[0];
    bus_sent[0] = bus_in;
  end

  always @(negedge clk_vid)
    bus_in <= random_bus();

  always @(negedge rst_vid_n) begin
    bus_resets++;
    #0.5;
    if (armed && bus_out !== '0)
      fail("bus_out not cleared at once by rst_vid_n");
  end

  // register ring
  typedef struct packed {
    logic       valid;
    logic       sop;
    logic [7:0] data;
    logic [7:0] expect_data;
    logic [7:0] care;
    logic       check;
    logic       lenient;
    logic [2:0] position;
    logic [31:0] sequence_number;
  } ring_slot_t;

  ring_slot_t ring_tx [$];
  ring_slot_t ring_previous [2];
  int         ring_sequence = 0;
  int         ring_checked = -1;
  int         ring_epoch = 0;
  bit         ring_lenient_valid = 1'b0;
  packet_t    ring_seen = '0;
  int         ring_gap = 2;
  bit         ring_busy = 1'b0;
  bit         ring_armed = 1'b0;

  function automatic ring_slot_t idle_slot();
    ring_slot_t slot;
    slot = '0;
    slot.check = 1'b1;
    slot.sequence_number = '1;
    return slot;
  endfunction

  bit    ring_trace = 1'b0;
  string ring_packet_name = "no packet";

  function automatic void ring_compare(ring_slot_t slot);
    bit matches_expected;
    bit matches_raw;
    if (ring_trace && (ring_out_valid !== 1'b0 || slot.valid))
      $display("%0.1f ns: ring out %b %b %h, sent %b %b %h", $realtime, ring_out_valid, ring_out_sop,
               ring_out_data, slot.valid, slot.sop, slot.data);
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid is unknown");
    if (!slot.check)
      return;
    matches_expected = ring_out_valid === slot.valid
                    && (!slot.valid || (ring_out_sop === slot.sop
                        && ((ring_out_data ^ slot.expect_data) & slot.care) === 8'h00));
    matches_raw = ring_out_valid === 1'b1 && slot.valid && ring_out_sop === slot.sop
               && ring_out_data === slot.data;
    if (slot.lenient) begin
      if (ring_out_valid === 1'b1 && (matches_expected || matches_raw))
        ring_lenient_valid = 1'b1;
      else if (ring_out_valid !== 1'b0 || ring_lenient_valid)
        fail($sformatf("ring byte %0d after reset: %b %b %h, sent %h", slot.position,
                       ring_out_valid, ring_out_sop, ring_out_data, slot.data));
    end else if (!matches_expected && !ring_trace)
      fail($sformatf("ring byte %0d of %s: valid %b sop %b data %h, expected %b %b %h (care %h)",
                     slot.position, ring_packet_name, ring_out_valid, ring_out_sop, ring_out_data,
                     slot.valid, slot.sop, slot.expect_data, slot.care));
    if (slot.valid)
      ring_seen[slot.position] = ring_out_data;
    if (slot.sequence_number != '1)
      ring_checked = slot.sequence_number;
  endfunction

  always @(posedge clk_ring) begin
    ring_slot_t slot;
    if (ring_armed) begin
      if (rst_ring_n === 1'b0) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high during rst_ring_n");
      end else
        ring_compare(ring_previous[1]);
    end
    ring_previous[1] = ring_previous[0];
    slot = ring_tx.size() > 0 ? ring_tx.pop_front() : idle_slot();
    if (rst_ring_n === 1'b0 && !slot.lenient)
      slot.check = 1'b0;
    ring_previous[0] = slot;
  end

  always @(negedge clk_ring) begin
    ring_in_valid <= ring_previous[0].valid;
    ring_in_sop <= ring_previous[0].valid ? ring_previous[0].sop : 1'(($urandom_range(3)) == 0);
    ring_in_data <= ring_previous[0].valid ? ring_previous[0].data : 8'($urandom);
  end

  always @(negedge rst_ring_n) begin
    if (ring_armed) begin
      #0.5;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not cleared at once by rst_ring_n");
    end
  end

  task automatic ring_transfer(input packet_t packet, input bit dropped, input packet_t ignore,
                               input bit lenient, output packet_t seen);
    packet_t reply;
    packet_t care;
    int last;
    int epoch;
    ring_slot_t slot;
    while (ring_busy)
      @(posedge clk_ring);
    ring_busy = 1'b1;
    if (packet[0] != NODE_ADDRESS)
      ring_packet_name = "a packet for another node";
    else if (packet[2][7])
      ring_packet_name = $sformatf("write %03h", {packet[2][1:0], packet[1]});
    else
      ring_packet_name = $sformatf("read %03h", {packet[2][1:0], packet[1]});
    model.ring_packet(packet, dropped, reply, care);
    care = care & ~ignore;
    epoch = ring_epoch;
    for (int b = 0; b < 7; b++) begin
      slot = idle_slot();
      slot.valid = 1'b1;
      slot.sop = (b == 0);
      slot.data = packet[b];
      slot.expect_data = reply[b];
      slot.care = care[b];
      slot.lenient = lenient;
      slot.position = 3'(b);
      slot.sequence_number = ring_sequence;
      ring_sequence++;
      ring_tx.push_back(slot);
    end
    last = ring_sequence - 1;
    for (int g = 0; g < ring_gap; g++)
      ring_tx.push_back(idle_slot());
    while (ring_checked < last && epoch == ring_epoch)
      @(posedge clk_ring);
    seen = ring_seen;
    ring_busy = 1'b0;
  endtask

  function automatic packet_t make_packet(bit write, logic [9:0] address, logic [31:0] data);
    packet_t packet;
    packet[0] = NODE_ADDRESS;
    packet[1] = address[7:0];
    packet[2] = {write, 5'b00000, address[9:8]};
    {packet[3], packet[4], packet[5], packet[6]} = data;
    return packet;
  endfunction

  function automatic packet_t data_ignore(logic [31:0] ignore);
    packet_t mask;
    mask = '0;
    {mask[3], mask[4], mask[5], mask[6]} = ignore;
    return mask;
  endfunction

  task automatic ring_write(logic [9:0] address, logic [31:0] data, bit dropped = 1'b0);
    packet_t seen;
    ring_transfer(make_packet(1'b1, address, data), dropped, '0, 1'b0, seen);
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] data,
                           input logic [31:0] ignore = '0);
    packet_t seen;
    ring_transfer(make_packet(1'b0, address, '0), 1'b0, data_ignore(ignore), 1'b0, seen);
    data = {seen[3], seen[4], seen[5], seen[6]};
  endtask

  task automatic status_poll(output logic [31:0] value);
    ring_read(ADDR_STATUS, value, 32'hFFFF_FFFF);
  endtask

  task automatic wait_gt_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      status_poll(value);
      if (!value[GT_BUSY])
        return;
    end
    fail("STATUS.gt_busy stays set");
  endtask

  // core events reach the sticky bits within 20 clk_ring cycles
  localparam real STATUS_SETTLE_NS = 1000.0;

  // checks STATUS against the model, live bits as given
  task automatic check_status(logic [3:0] live_expect, logic [3:0] live_care);
    logic [31:0] value;
    model.live_expect = live_expect;
    model.live_care = live_care;
    #(STATUS_SETTLE_NS);
    ring_read(ADDR_STATUS, value);
    model.live_care = '0;
  endtask

  task automatic clear_status();
    ring_write(ADDR_STATUS, 32'h0000_00FF);
  endtask

  // test content
  int unsigned content [TILES];

  bit narrow = 1'b1;

  // narrow content keeps every color inside eight gain-table rows (0, 31 to 33, 161 to 163, 255),
  // so that a run loads twelve ring packets instead of the whole table
  localparam logic [3:0][5:0] NARROW_BASES = {6'd63, 6'd40, 6'd8, 6'd0};
  localparam int NARROW_ROWS [8] = '{0, 31, 32, 33, 161, 162, 163, 255};

  function automatic word_t content_word(int unsigned tile_seed, int line, int word);
    logic [63:0] value;
    word_t block;
    value = {tile_seed, 16'(line), 16'(word)} + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    if (!narrow)
      return value[39:0];
    block = '0;
    block[37:32] = NARROW_BASES[value[41:40]];
    block[31:26] = NARROW_BASES[value[43:42]];
    block[25:20] = NARROW_BASES[value[45:44]];
    for (int i = 0; i < 4; i++)
      block[19 - 5*i -: 5] = 5'(int'(value[8*i +: 8] % 7) - 3);
    return block;
  endfunction

  function automatic void evolve(int percent);
    for (int t = 0; t < TILES; t++)
      if ($urandom_range(99) < percent)
        content[t] = $urandom;
  endfunction

  function automatic void push_word(int port, logic [40:0] word);
    if (port == HOST)
      host_queue.push_back(word);
    else
      rb_queue.push_back(word);
  endfunction

  function automatic void enqueue_frame(int port, int rows, int limit = -1);
    int count;
    count = 0;
    for (int line = 0; line < TILE_LINES * rows; line++)
      for (int w = 0; w < LINE_WORDS; w++) begin
        if (limit >= 0 && count >= limit)
          return;
        push_word(port, {count == 0, content_word(content[TILE_COLS*(line/TILE_LINES) + w/TILE_WORDS],
                                                  line % TILE_LINES, w % TILE_WORDS)});
        count++;
      end
  endfunction

  function automatic void enqueue_stray(int port, int count);
    for (int i = 0; i < count; i++)
      push_word(port, {1'b0, 8'($urandom), $urandom});
  endfunction

  function automatic logic [31:0] random_gain_row(int row);
    logic [31:0] value;
    value[31:30] = 2'($urandom);
    for (int c = 0; c < 3; c++)
      value[10*c +: 10] = 10'($urandom_range(900, 200));
    if (row == 0)
      value[29:0] = {10'd1023, 10'd0, 10'd512};
    if (row == 255)
      value[29:0] = {10'd0, 10'd1023, 10'd1023};
    return value;
  endfunction

  // configuration
  int frame_rows = 3;

  task automatic configure(int rows, logic [31:0] age_t, logic [31:0] class_w);
    logic [31:0] value;
    frame_rows = rows;
    ring_read(ADDR_ID, value);
    ring_write(ADDR_FRAME_ROWS, rows);
    ring_write(ADDR_AGE_T, age_t);
    ring_write(ADDR_CLASS_W, class_w);
    ring_write(ADDR_GT_CTRL, 32'h0);
    ring_read(ADDR_FRAME_ROWS, value);
  endtask

  task automatic load_gain_table();
    if (narrow)
      foreach (NARROW_ROWS[i]) begin
        if (i == 0 || NARROW_ROWS[i] != NARROW_ROWS[i - 1] + 1)
          ring_write(ADDR_GT_ADDR, NARROW_ROWS[i]);
        ring_write(ADDR_GT_WDATA, random_gain_row(NARROW_ROWS[i]));
      end
    else begin
      ring_write(ADDR_GT_ADDR, 32'h0);
      for (int row = 0; row < 256; row++)
        ring_write(ADDR_GT_WDATA, random_gain_row(row));
    end
    wait_gt_idle();
    check_status(4'b0000, 4'b0001);
  endtask

  // clk_vid may stop in low-rate mode; runs stop it between input frames to save simulation time
  task automatic vid_pause();
    if (model.in_frame)
      fail("bench: clk_vid paused in a frame");
    vid_run = 1'b0;
  endtask

  task automatic vid_resume();
    #(random_ns(0.0, 8.0));
    vid_run = 1'b1;
    #1000.0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      status_poll(value);
      if (!value[CORE_RESET])
        return;
    end
    fail("STATUS.core_reset stays set");
  endtask

  // waiting
  task automatic wait_until_drained(real limit_ns);
    realtime start;
    start = $realtime;
    while ((host_enable && host_queue.size() > 0) || (rb_enable && rb_queue.size() > 0)
           || model.beats_pending() > 0) begin
      repeat (4) @(posedge clk_ring);
      if ($realtime - start > limit_ns)
        fail($sformatf("not drained: %0d host words, %0d readback words, %0d beats pending",
                       host_queue.size(), rb_queue.size(), model.beats_pending()));
    end
    repeat (40) @(posedge clk_ring);
  endtask

  task automatic wait_input_line(int line, real limit_ns);
    realtime start;
    start = $realtime;
    while (!(model.in_frame && model.in_line >= line)) begin
      @(posedge clk_osc);
      if ($realtime - start > limit_ns)
        fail($sformatf("input never reached line %0d", line));
    end
  endtask

  task automatic wait_frames_output(int count, real limit_ns);
    realtime start;
    start = $realtime;
    while (px_frames_seen < count) begin
      @(posedge clk_ring);
      if ($realtime - start > limit_ns)
        fail($sformatf("output frame %0d never started", count));
    end
  endtask

  task automatic wait_source(int source, real limit_ns);
    realtime start;
    start = $realtime;
    while (core_source != source) begin
      @(clk_osc);
      if ($realtime - start > limit_ns)
        fail($sformatf("clk_core_px never ran from source %0d", source));
    end
  endtask

  // resets and switches
  task automatic power_up(bit with_vid, bit rate);
    vid_run = with_vid;
    rate_sel = rate;
    clocks_go = 1'b1;
    #150.0;
    armed = 1'b1;
    ring_armed = 1'b1;
    #(random_ns(20.0, 80.0));
    rst_ring_n = 1'b1;
    #(random_ns(5.0, 40.0));
    rst_vid_n = 1'b1;
    #(random_ns(5.0, 40.0));
    rst_core_n = 1'b1;
    wait_source(with_vid && rate ? SOURCE_VID : SOURCE_OSC, 3000.0);
    core_armed = 1'b1;
  endtask

  task automatic switch_rate(bit to_vid, bit bounded = 1'b1);
    switch_osc_period = 2.0 * osc_half;
    switch_target = to_vid ? SOURCE_VID : SOURCE_OSC;
    switch_bounded = bounded;
    switch_start = $realtime;
    switch_pending = 1'b1;
    rate_sel = to_vid;
    if (to_vid) begin
      rb_withdraw = rb_enable;
      host_enable = 1'b1;
    end else begin
      host_withdraw = host_enable;
      rb_enable = 1'b1;
    end
  endtask

  task automatic wait_switch(real limit_ns);
    realtime start;
    start = $realtime;
    while (switch_pending) begin
      @(clk_osc);
      if ($realtime - start > limit_ns)
        fail("rate switch never completed");
    end
    host_enable = rate_sel;
    if (rate_sel)
      while (rb_withdraw)
        @(posedge clk_ring);
    else
      while (host_withdraw)
        @(posedge clk_ring);
    rb_enable = !rate_sel;
  endtask

  realtime core_reset_start = 0.0;
  realtime core_reset_end = 0.0;

  task automatic core_reset(real hold_ns, bit flush = 1'b1);
    core_reset_active = 1'b1;
    core_reset_start = $realtime;
    rst_core_n = 1'b0;
    model.reset_core();
    core_source = 0;
    if (flush) begin
      host_flush = 1'b1;
      rb_flush = 1'b1;
    end
    #(hold_ns);
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_reset_end = $realtime;
  endtask

  task automatic check_core_low(string when);
    if (clk_core_px !== 1'b0 || clk_core_rb !== 1'b0)
      fail($sformatf("clk_core_px %b and clk_core_rb %b %s", clk_core_px, clk_core_rb, when));
  endtask

  // background ring traffic
  bit ring_traffic = 1'b0;
  int ring_operations = 0;

  task automatic ring_background();
    logic [31:0] value;
    int row;
    int tile;
    while (ring_traffic) begin
      case ($urandom_range(5))
        0: ring_read(ADDR_ID, value);
        1: ring_read(ADDR_CLASS_W, value);
        2: ring_read(ADDR_STATUS, value, 32'h0000_0F00);
        3: begin
          row = $urandom_range(255);
          ring_write(ADDR_GT_ADDR, row);
          ring_write(ADDR_GT_RREQ, 32'h0);
          wait_gt_idle();
          ring_read(ADDR_GT_RDATA, value);
        end
        4: begin
          row = $urandom_range(255);
          ring_write(ADDR_GT_ADDR, row);
          ring_write(ADDR_GT_WDATA, model.gt_memory[row]);
          wait_gt_idle();
          ring_read(ADDR_GT_ADDR, value);
        end
        default: begin
          tile = $urandom_range(TILE_COLS * frame_rows - 1);
          ring_write(ADDR_TRK_ADDR, tile);
          ring_write(ADDR_TRK_RREQ, 32'h0);
          #500.0;
          ring_read(ADDR_TRK_RDATA, value, 32'hFFFF_FFFF);
        end
      endcase
      ring_operations++;
    end
  endtask

  task automatic check_tiles(int count);
    logic [31:0] value;
    int tile;
    for (int i = 0; i < count; i++) begin
      tile = $urandom_range(TILE_COLS * frame_rows - 1);
      ring_write(ADDR_TRK_ADDR, tile);
      ring_write(ADDR_TRK_RREQ, 32'h0);
      #1000.0;
      ring_read(ADDR_TRK_RDATA, value);
    end
  endtask

  // TRK_RDATA holds the entry of the last TRK_RREQ until the next one; the second tile is
  // picked with an entry that differs from the first, or a stale read would go unseen
  task automatic check_tracker_hold();
    logic [31:0] value;
    int first;
    int second;
    first = 0;
    second = -1;
    for (int t = 1; t < TILE_COLS * frame_rows && second < 0; t++)
      if (model.entry[t] != model.entry[first])
        second = t;
    if (second < 0)
      fail("bench: every tile of the frame has the same region entry");

    ring_write(ADDR_TRK_ADDR, first);
    ring_write(ADDR_TRK_RREQ, 32'h0);
    #1000.0;
    ring_read(ADDR_TRK_RDATA, value);
    ring_write(ADDR_TRK_ADDR, second);
    #1000.0;
    ring_read(ADDR_TRK_RDATA, value);
    ring_read(ADDR_TRK_ADDR, value);
    ring_write(ADDR_TRK_RREQ, 32'h0);
    #1000.0;
    ring_read(ADDR_TRK_RDATA, value);

    // a core reset clears the region map, not the ring's copy of the last entry read
    core_reset(random_ns(800.0, 1200.0));
    wait_core_ready();
    ring_read(ADDR_TRK_RDATA, value);
  endtask

  task automatic check_frames_register();
    logic [31:0] value;
    ring_read(ADDR_FRAMES, value);
  endtask

  // feeders keep a stream busy with whole frames
  bit feed_host = 1'b0;
  bit feed_rb = 1'b0;
  bit feed_hold = 1'b0;
  int feed_change = 20;

  initial begin
    wait (clocks_go);
    forever begin
      repeat (2) @(posedge clk_ring);
      if (feed_host && rate_sel && host_enable && !host_withdraw && !host_flush && !feed_hold
          && host_queue.size() < 64) begin
        evolve(feed_change);
        enqueue_frame(HOST, frame_rows);
      end
      if (feed_rb && !rate_sel && rb_enable && !rb_withdraw && !rb_flush && !feed_hold
          && rb_queue.size() < 64) begin
        evolve(feed_change);
        enqueue_frame(READBACK, frame_rows);
      end
    end
  end

  // runs
  task automatic run_workload();
    narrow = 1'b0;
    ring_half = 8.0;
    configure(3, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    ring_half = 25.0;
    wait_core_ready();
    measure_lines = 1'b1;
    for (int frame = 0; frame < 2; frame++) begin
      evolve(frame == 0 ? 100 : 25);
      enqueue_frame(HOST, 3);
    end
    host_enable = 1'b1;
    ring_traffic = 1'b1;
    fork
      ring_background();
    join_none
    wait_until_drained(300000.0);
    ring_traffic = 1'b0;
    while (ring_busy)
      @(posedge clk_ring);
    check_status(4'b0010, 4'b1111);
    check_frames_register();
    check_tiles(3);
    if (frames_measured != 2)
      fail($sformatf("%0d frames measured, expected 2", frames_measured));
    if (ring_operations < 10)
      fail("too little ring traffic");
    if (line_cycles_worst == real'(int'(line_cycles_worst)))
      $display("FIGURE line_cycles %0d", int'(line_cycles_worst));
    else
      $display("FIGURE line_cycles %0.2f", line_cycles_worst);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic run_rate_switch();
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    feed_change = 30;
    feed_host = 1'b1;
    feed_rb = 1'b1;
    host_enable = 1'b1;
    for (int i = 0; i < 400; i++) begin
      #(random_ns(40.0, 200.0));
      switch_rate(i % 2 == 1);
      wait_switch(400.0);
      if (i % 2 == 1)
        osc_half = real'(2 * $urandom_range(6578, 5953)) / 1000.0;
    end
    $display("FIGURE switch_osc_cycles %0.3f", switch_worst);

    // whole frames on both sources after the switching
    feed_rb = 1'b0;
    feed_host = 1'b0;
    wait_until_drained(100000.0);
    switch_rate(1'b0);
    wait_switch(400.0);
    vid_pause();
    evolve(30);
    enqueue_frame(READBACK, 1);
    wait_until_drained(400000.0);
    vid_resume();
    check_status(4'b0000, 4'b1110);
    if (source_changes != 401)
      fail($sformatf("%0d source changes for 401 switches", source_changes));
    $display("FIGURE core_min_phase_ns %0.3f", min_phase);
  endtask

  task automatic run_pulses();
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    for (int i = 0; i < 24; i++) begin
      if (i == 12) begin
        switch_rate(1'b0);
        wait_switch(400.0);
        if (model.sticky[ABANDON_SWITCH] != 1'b1)
          fail("bench: the partial frame was not abandoned by the switch");
      end
      #(random_ns(0.0, 30.0));
      changes_allowed = 1'b1;
      rate_sel = ~rate_sel;
      #(i % 3 == 0 ? random_ns(10.0, 20.0) : random_ns(20.0, 150.0));
      rate_sel = ~rate_sel;
      #600.0;
      changes_allowed = 1'b0;
      wait_source(rate_sel ? SOURCE_VID : SOURCE_OSC, 10.0);
      if (i == 11) begin
        evolve(30);
        host_enable = 1'b1;
        enqueue_frame(HOST, 1, LINE_WORDS);
        while (host_queue.size() > 0)
          @(posedge clk_ring);
        if (!model.in_frame)
          fail("host words after the pulses did not reach the input");
        host_flush = 1'b1;
        while (host_flush)
          @(posedge clk_ring);
        host_enable = 1'b0;
      end
      if (i == 23) begin
        vid_pause();
        evolve(30);
        rb_enable = 1'b1;
        enqueue_frame(READBACK, 1);
        wait_until_drained(400000.0);
        vid_resume();
      end
    end
    check_status(4'b0000, 4'b1111);
  endtask

  int frames_before_ring_reset = 0;

  task automatic run_resets();
    logic [31:0] value;
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    feed_change = 30;
    feed_host = 1'b1;
    host_enable = 1'b1;

    // vid domain alone, with the ring read across one of them
    for (int i = 0; i < 3; i++) begin
      #(random_ns(1000.0, 3000.0));
      bus_reset_seen = 1'b1;
      rst_vid_n = 1'b0;
      if (i == 2)
        ring_read(ADDR_CLASS_W, value);
      #(random_ns(20.0, 300.0));
      rst_vid_n = 1'b1;
    end

    // core alone, with a table write left pending and a second one dropped
    wait_frames_output(px_frames_seen + 1, 100000.0);
    wait_input_line(3, 100000.0);
    #(random_ns(0.0, 300.0));
    fork
      core_reset(random_ns(5500.0, 6500.0));
      begin
        #1200.0;
        model.live_care = 4'b1000;
        model.live_expect = 4'b1000;
        ring_read(ADDR_STATUS, value);
        ring_read(ADDR_FRAME_ROWS, value);
        ring_write(ADDR_GT_ADDR, 32'd162);
        ring_write(ADDR_GT_WDATA, model.gt_memory[162]);
        ring_write(ADDR_GT_WDATA, model.gt_memory[163], 1'b1);
        model.live_care = 4'b1001;
        model.live_expect = 4'b1001;
        ring_read(ADDR_STATUS, value);
        model.live_care = '0;
        if (!core_reset_active)
          fail("bench: core reset ended before its STATUS check");
      end
    join
    host_watch_reset = 1'b1;
    host_enable = 1'b1;
    while (host_flush)
      @(posedge clk_ring);
    evolve(30);
    enqueue_frame(HOST, frame_rows);
    wait_source(SOURCE_VID, 2000.0);
    while (host_watch_reset) begin
      @(posedge clk_ring);
      if ($realtime - core_reset_end > 100000.0)
        fail("host_ready never rose after the core reset");
    end
    $display("first host word taken %0.1f ns after the core reset ended", host_first_after_reset - core_reset_end);
    wait_gt_idle();
    check_status(4'b0010, 4'b1111);
    clear_status();

    // ring alone, before the output frame starts; that frame's weights come after the release
    feed_hold = 1'b1;
    frames_before_ring_reset = px_frames_seen;
    if (!model.in_frame || model.in_line > 2)
      fail("bench: ring reset not early in a frame");
    fork
      ring_read(ADDR_ID, value);
      begin
        #(random_ns(60.0, 220.0));
        rst_ring_n = 1'b0;
        model.reset_ring();
        ring_epoch++;
        ring_tx.delete();
      end
    join
    fork
      ring_read(ADDR_ID, value);
    join_none
    #(random_ns(400.0, 600.0));
    ring_epoch++;
    while (ring_busy)
      @(posedge clk_ring);
    ring_tx.delete();
    @(posedge clk_ring);
    #2.0;
    ring_lenient_valid = 1'b0;
    fork
      begin
        packet_t seen;
        ring_transfer(make_packet(1'b0, ADDR_ID, model.id_value()), 1'b0, '0, 1'b1, seen);
      end
      begin
        @(posedge clk_ring);
        #(random_ns(2.0, 48.0));
        rst_ring_n = 1'b1;
      end
    join
    if (!ring_lenient_valid)
      fail("ring passed no byte of the first packet after its reset");
    ring_read(ADDR_FRAME_ROWS, value);
    ring_read(ADDR_CLASS_W, value);
    configure(1, 32'h0003_0201, 32'h100B_0603);
    #1000.0;
    if (!model.in_frame || px_frames_seen != frames_before_ring_reset)
      fail("bench: the frame ended before the configuration was sent again");
    feed_hold = 1'b0;
    feed_host = 1'b0;
    wait_until_drained(100000.0);
    check_tiles(2);
    check_status(4'b0010, 4'b1111);

    decision_resets();
    second_reset_in_sweep();
  endtask

  localparam int TILE_ZERO_WORDS = (TILE_LINES - 1) * LINE_WORDS + TILE_WORDS;

  // the content stays the same, so a tile left in the map would not refresh
  task automatic decision_resets();
    logic [31:0] value;
    int delays [5];
    int pick;
    int swap;
    int first;
    realtime start;
    stage("core resets 0 to 4 cycles after the last word of tile 0");
    for (int i = 0; i < 5; i++)
      delays[i] = i;
    for (int i = 4; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = delays[i];
      delays[i] = delays[pick];
      delays[pick] = swap;
    end
    $display("core reset delays after tile 0 in cycles: %0d %0d %0d %0d %0d",
             delays[0], delays[1], delays[2], delays[3], delays[4]);
    ring_write(ADDR_TRK_ADDR, 32'd0);

    for (int attempt = 0; attempt <= 5; attempt++) begin
      first = host_accepted;
      enqueue_frame(HOST, 1);
      start = $realtime;
      while (host_accepted == first) begin
        @(posedge clk_ring);
        if ($realtime - start > 20000.0)
          fail("host_ready stays low after a core reset");
      end
      if (attempt > 0) begin
        ring_write(ADDR_TRK_RREQ, 32'h0);
        #1000.0;
        ring_read(ADDR_TRK_RDATA, value);
        if (host_accepted - first >= TILE_ZERO_WORDS)
          fail("bench: tile 0 decided before its tracker read");
      end
      if (attempt == 5)
        break;

      while (host_accepted - first < TILE_ZERO_WORDS) begin
        @(posedge clk_vid);
        #0.1;
      end
      repeat (delays[attempt]) @(posedge clk_core_px);
      #(random_ns(0.2, 2.0 * vid_half - 0.2));
      core_reset(500.0);
      while (host_flush)
        @(posedge clk_ring);
    end
  endtask

  // the first reset comes while a frame drains, the second early in the tracker sweep after it
  task automatic second_reset_in_sweep();
    realtime start;
    real hold;
    real gap;
    stage("second core reset in the tracker sweep");
    start = $realtime;
    while (host_queue.size() > 0 || model.in_frame || model.drain == null || model.out_line < 1) begin
      @(posedge clk_ring);
      if ($realtime - start > 100000.0)
        fail("bench: no frame drains");
    end
    #(random_ns(0.0, 1000.0));
    hold = random_ns(2050.0, 2150.0);
    fork
      core_reset(hold);
      begin
        while (host_flush)
          @(posedge clk_vid);
        enqueue_frame(HOST, 1);
        enqueue_stray(HOST, TILE_LINES * LINE_WORDS);
      end
    join
    gap = random_ns(2.5, 4.5);
    $display("second core reset %0.2f clk_ring cycles after the first", gap);
    #(gap * 2.0 * ring_half);
    core_reset(70.0, 1'b0);
    host_watch_reset = 1'b1;
    while (host_watch_reset) begin
      @(posedge clk_ring);
      if ($realtime - core_reset_end > 20000.0)
        fail("host_ready never rose after the core reset");
    end
    wait_until_drained(100000.0);
    check_status(4'b0010, 4'b1111);
  endtask

  task automatic stop_vid(bit high_phase, real earliest = 0.3, real latest = 3.5);
    if (high_phase)
      @(posedge clk_vid);
    else
      @(negedge clk_vid);
    #(random_ns(earliest, latest));
    loss_start = high_phase ? vid_rise_time : vid_fall_time;
    loss_pending = 1'b1;
    loss_guard_checked = 1'b0;
    vid_run = 1'b0;
  endtask

  task automatic restart_vid();
    #(random_ns(0.0, 8.0));
    vid_run = 1'b1;
  endtask

  task automatic run_vid_stop();
    logic [31:0] value;
    real hold;
    real reset_delay;
    real stop_delay;
    longint edges;
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    check_status(4'b0100, 4'b1110);

    stage("clk_vid starts after power-up");
    changes_allowed = 1'b1;
    restart_vid();
    wait_source(SOURCE_VID, 3000.0);
    changes_allowed = 1'b0;
    host_enable = 1'b1;
    evolve(100);

    for (int phase = 1; phase >= 0; phase--) begin
      stage(phase == 1 ? "clk_vid stops in its high phase" : "clk_vid stops in its low phase");
      evolve(30);
      enqueue_frame(HOST, 1);
      wait_input_line(3, 100000.0);
      stop_vid(phase == 1);
      wait_source(SOURCE_OSC, 1000.0);
      if (!loss_guard_checked)
        fail("no clk_osc edge checked after clk_vid stopped");
      host_flush = 1'b1;
      check_status(4'b0100, 4'b1110);
      clear_status();
      changes_allowed = 1'b1;
      restart_vid();
      wait_source(SOURCE_VID, 3000.0);
      changes_allowed = 1'b0;
      while (host_flush)
        @(posedge clk_ring);
    end
    evolve(30);
    enqueue_frame(HOST, 1);
    wait_until_drained(400000.0);

    stage("core reset while clk_vid is lost");
    osc_half = real'($urandom_range(13158, 11905)) / 1000.0;
    stop_vid(1'b1, 0.2, 3.8);
    wait_source(SOURCE_OSC, 1000.0);
    if (!loss_guard_checked)
      fail("no clk_osc edge checked after clk_vid stopped");
    #(random_ns(1000.0, 3000.0));
    @(posedge clk_osc);
    #(random_ns(0.05, 2.0 * osc_half - 0.05));
    hold = random_ns(200.0, 1000.0);
    fork
      core_reset(hold);
      begin
        if (clk_osc)
          @(negedge clk_osc);
        #0.1;
        check_core_low("after the first clk_osc fall in a core reset");
        #(hold - ($realtime - core_reset_start) - 0.1);
        check_core_low("at the end of a core reset");
      end
    join
    wait_source(SOURCE_OSC, 3000.0);
    edges = sink_cycles;
    #(20.0 * osc_half);
    if (sink_cycles - edges < 8)
      fail("clk_core_px stops after a core reset while clk_vid is lost");
    changes_allowed = 1'b1;
    restart_vid();
    wait_source(SOURCE_VID, 3000.0);
    changes_allowed = 1'b0;

    stage("clk_vid stops high in a core reset");
    @(posedge clk_vid);
    reset_delay = random_ns(0.2, 1.5);
    stop_delay = random_ns(1.7, 3.8);
    hold = random_ns(300.0, 1000.0);
    #(reset_delay);
    fork
      core_reset(hold);
      begin
        #(stop_delay - reset_delay);
        loss_start = vid_rise_time;
        loss_pending = 1'b1;
        vid_run = 1'b0;
        while (clk_core_px !== 1'b0 || clk_core_rb !== 1'b0) begin
          #0.5;
          if ($realtime - loss_start > 6.0 * 2.0 * osc_half)
            fail($sformatf("clk_core_px %b and clk_core_rb %b %0.1f ns after the last clk_vid edge, clk_vid stopped high in a core reset",
                           clk_core_px, clk_core_rb, $realtime - loss_start));
        end
        $display("clk_vid stopped high in a core reset: clk_core_px low %0.2f clk_osc cycles after the reset",
                 (core_edge_time - core_reset_start) / (2.0 * osc_half));
        #(hold - ($realtime - core_reset_start) - 0.1);
        check_core_low("at the end of a core reset");
      end
    join
    wait_source(SOURCE_OSC, 3000.0);
    loss_pending = 1'b0;
    changes_allowed = 1'b1;
    restart_vid();
    wait_source(SOURCE_VID, 3000.0);
    changes_allowed = 1'b0;
    osc_half = 12.5;

    stage("clk_vid stops during a switch to clk_osc");
    evolve(30);
    enqueue_frame(HOST, 1);
    wait_input_line(3, 100000.0);
    switch_rate(1'b0, 1'b0);
    #(random_ns(0.0, 40.0));
    loss_start = $realtime;
    loss_pending = 1'b1;
    vid_run = 1'b0;
    changes_allowed = 1'b1;
    wait_source(SOURCE_OSC, 1000.0);
    switch_pending = 1'b0;
    host_withdraw = 1'b0;
    host_flush = 1'b1;
    host_enable = 1'b0;
    rb_enable = 1'b1;
    #(STATUS_SETTLE_NS);
    ring_read(ADDR_STATUS, value, 32'h0000_0F03);
    if (value[1:0] == 2'b00)
      fail("neither abandon bit set after a switch cut by a clk_vid stop");
    ring_write(ADDR_STATUS, 32'h3);
    model.sticky[1:0] = 2'b00;
    evolve(30);
    enqueue_frame(READBACK, 1);
    wait_until_drained(400000.0);
    restart_vid();
    #1000.0;
    changes_allowed = 1'b0;
    wait_source(SOURCE_OSC, 10.0);
    while (host_flush)
      @(posedge clk_ring);
    switch_rate(1'b1);
    wait_switch(400.0);
    evolve(30);
    enqueue_frame(HOST, 1, 600);
    while (host_queue.size() > 0)
      @(posedge clk_ring);
    check_status(4'b0010, 4'b1111);
    $display("clk_vid loss: clk_core_px from clk_osc at most %0.2f clk_osc cycles after the last clk_vid edge",
             loss_worst);
  endtask

  task automatic run_abandon();
    configure(2, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    feed_change = 30;
    feed_host = 1'b1;
    feed_rb = 1'b1;
    host_enable = 1'b1;

    // switch to clk_osc in mid-frame and back
    wait_frames_output(1, 100000.0);
    wait_input_line(TILE_LINES + 1, 100000.0);
    #(random_ns(0.0, 40.0));
    feed_rb = 1'b0;
    switch_rate(1'b0);
    wait_switch(400.0);
    vid_pause();
    feed_rb = 1'b1;
    wait_frames_output(px_frames_seen + 1, 300000.0);
    wait_input_line(TILE_LINES + 1, 300000.0);
    vid_resume();
    #(random_ns(0.0, 40.0));
    switch_rate(1'b1);
    wait_switch(400.0);

    // core reset in mid-frame
    wait_frames_output(px_frames_seen + 1, 100000.0);
    wait_input_line(TILE_LINES + 1, 100000.0);
    #(random_ns(0.0, 40.0));
    core_reset(random_ns(800.0, 1200.0));
    #(random_ns(10.0, 60.0) * 2.0 * ring_half);
    core_reset(70.0, 1'b0);
    while (host_flush)
      @(posedge clk_ring);
    wait_frames_output(px_frames_seen + 1, 200000.0);
    feed_host = 1'b0;
    feed_rb = 1'b0;
    enqueue_stray(HOST, TILE_WORDS);
    wait_until_drained(400000.0);
    check_status(4'b0010, 4'b1111);
  endtask

  // the upper side of a horizontal seam follows a class change of the row below one frame late
  task automatic run_seam();
    configure(2, 32'h0001_0101, 32'h100B_0602);
    load_gain_table();
    wait_core_ready();
    host_enable = 1'b1;
    for (int frame = 0; frame < 3; frame++) begin
      if (frame == 0)
        evolve(100);
      for (int column = 0; column < TILE_COLS; column++)
        if (frame == 2 && column != 4)
          content[TILE_COLS + column] = $urandom;
      if (frame == 2)
        content[2] = $urandom;
      enqueue_frame(HOST, 2);
    end
    wait_until_drained(400000.0);
    if (model.changes_under_seams < 9)
      fail("no class change below a horizontal seam");
    check_tiles(4);
    check_status(4'b0010, 4'b1111);
  endtask

  task automatic run_stalls();
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    host_gap_percent = 20;
    ready_mode = 1;
    ready_percent = 50;
    host_enable = 1'b1;
    for (int frame = 0; frame < 2; frame++) begin
      evolve(frame == 0 ? 100 : 30);
      enqueue_frame(HOST, 1);
    end
    wait_frames_output(1, 400000.0);
    while (model.out_line < 4)
      @(posedge clk_ring);
    long_stalls++;
    ready_mode = 2;
    ready_percent = 90;
    wait_until_drained(400000.0);
    ready_mode = 0;
    check_status(4'b0010, 4'b1111);
    check_frames_register();
  endtask

  task automatic run_framing();
    configure(2, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    host_enable = 1'b1;
    evolve(100);
    enqueue_stray(HOST, 7);
    enqueue_frame(HOST, 2, (2 * TILE_LINES - 1) * LINE_WORDS + 100);
    while (!model.in_frame)
      @(posedge clk_ring);
    ring_write(ADDR_FRAME_ROWS, 32'd0);
    evolve(30);
    enqueue_frame(HOST, 1);
    enqueue_stray(HOST, 30);
    evolve(30);
    enqueue_frame(HOST, 1, 300);
    evolve(30);
    enqueue_frame(HOST, 1);
    wait_until_drained(400000.0);
    check_status(4'b0010, 4'b1111);
    clear_status();

    switch_rate(1'b0);
    wait_switch(400.0);
    vid_pause();
    evolve(30);
    enqueue_stray(READBACK, 3);
    enqueue_frame(READBACK, 1, 200);
    evolve(30);
    enqueue_frame(READBACK, 1);
    enqueue_stray(READBACK, 10);
    wait_until_drained(300000.0);
    vid_resume();
    check_status(4'b0000, 4'b1111);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    packet_t packet;
    packet_t seen;
    logic [9:0] address;
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();

    // every register
    ring_read(ADDR_ID, value);
    for (int i = 0; i < 2; i++) begin
      ring_write(ADDR_FRAME_ROWS, $urandom);
      ring_read(ADDR_FRAME_ROWS, value);
      ring_write(ADDR_AGE_T, $urandom);
      ring_read(ADDR_AGE_T, value);
      ring_write(ADDR_CLASS_W, $urandom);
      ring_read(ADDR_CLASS_W, value);
      ring_write(ADDR_GT_CTRL, $urandom);
      ring_read(ADDR_GT_CTRL, value);
      ring_write(ADDR_GT_ADDR, $urandom);
      ring_read(ADDR_GT_ADDR, value);
      ring_write(ADDR_TRK_ADDR, $urandom_range(4095));
      ring_read(ADDR_TRK_ADDR, value);
    end
    ring_write(ADDR_ID, $urandom);
    ring_write(ADDR_GT_RDATA, $urandom);
    ring_write(ADDR_TRK_RDATA, $urandom);
    ring_write(ADDR_FRAMES, $urandom);
    ring_read(ADDR_FRAMES, value);
    for (int i = 0; i < 3; i++) begin
      address = 10'($urandom_range(1023, 14));
      ring_read(address, value);
      ring_write(address, $urandom);
    end

    // packets for other nodes, and a write cut short by a new packet
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 7; b++)
        packet[b] = 8'($urandom);
      if (packet[0] == NODE_ADDRESS)
        packet[0] = 8'h22;
      ring_transfer(packet, 1'b0, '0, 1'b0, seen);
    end
    packet = make_packet(1'b1, ADDR_FRAME_ROWS, 32'd77);
    begin
      ring_slot_t slot;
      while (ring_busy)
        @(posedge clk_ring);
      for (int b = 0; b < 4; b++) begin
        slot = idle_slot();
        slot.valid = 1'b1;
        slot.sop = (b == 0);
        slot.data = packet[b];
        slot.expect_data = packet[b];
        slot.care = b == 2 ? 8'h9F : 8'hFF;
        slot.check = 1'b1;
        slot.position = 3'(b);
        ring_tx.push_back(slot);
      end
    end
    ring_read(ADDR_FRAME_ROWS, value);

    // a table read, and the sticky bits
    ring_write(ADDR_GT_ADDR, 32'd32);
    ring_write(ADDR_GT_RREQ, 32'h0);
    wait_gt_idle();
    ring_read(ADDR_GT_RDATA, value);
    ring_read(ADDR_GT_ADDR, value);
    configure(1, 32'h0003_0201, 32'h100B_0603);
    host_enable = 1'b1;
    enqueue_stray(HOST, 5);
    #500.0;
    check_status(4'b0010, 4'b1111);
    ring_write(ADDR_STATUS, 32'h0000_0F00);
    check_status(4'b0010, 4'b1111);
    clear_status();
    check_status(4'b0010, 4'b1111);

    // table rows and class weights written in a frame with GT_CTRL.open set: the next frame keeps
    // the old table and takes the new weights, the one after takes the table
    feed_change = 25;
    feed_host = 1'b1;
    wait_frames_output(1, 100000.0);
    ring_write(ADDR_GT_CTRL, 32'h1);
    ring_write(ADDR_GT_ADDR, 32'd31);
    for (int row = 31; row < 34; row++) begin
      ring_write(ADDR_GT_WDATA, random_gain_row(row));
      wait_gt_idle();
    end
    ring_write(ADDR_CLASS_W, 32'h130A_0405);
    if (model.beats_left_in_frame() < 300)
      fail("bench: table update ran into the frame gap");
    wait_frames_output(px_frames_seen + 1, 100000.0);
    ring_write(ADDR_GT_ADDR, 32'd161);
    for (int row = 161; row < 164; row++) begin
      ring_write(ADDR_GT_WDATA, random_gain_row(row));
      wait_gt_idle();
    end
    ring_write(ADDR_GT_CTRL, 32'h0);
    if (model.beats_left_in_frame() < 300)
      fail("bench: GT_CTRL write ran into the frame gap");
    feed_host = 1'b0;
    wait_until_drained(100000.0);
    if (px_frames_seen != 3)
      fail($sformatf("%0d output frames, expected 3", px_frames_seen));
    check_status(4'b0010, 4'b1111);
    check_frames_register();
    check_tiles(2);
    check_tracker_hold();
  endtask

  // clk_core rising edges from a core reset release to the one that raises rb_ready
  int functional_edges = 0;
  int test_edges = 0;

  task automatic count_start_edges(output int edges);
    longint first;
    first = sink_cycles;
    while (rb_ready !== 1'b1) begin
      @(negedge clk_core_px);
      if (sink_cycles - first > 2000)
        fail("rb_ready stays low after the core reset");
    end
    edges = int'(sink_cycles - first);
  endtask

  task automatic run_bus();
    scan_run = 1'b1;
    configure(1, 32'h0003_0201, 32'h100B_0603);
    for (int i = 0; i < 6; i++) begin
      #(random_ns(300.0, 1000.0));
      bus_reset_seen = 1'b1;
      rst_vid_n = 1'b0;
      #(random_ns(i < 2 ? 1.0 : 10.0, i < 2 ? 7.0 : 200.0));
      rst_vid_n = 1'b1;
    end
    switch_rate(1'b0);
    wait_switch(400.0);
    #(random_ns(300.0, 1000.0));
    rst_vid_n = 1'b0;
    #(random_ns(10.0, 100.0));
    rst_vid_n = 1'b1;
    #1000.0;
    core_reset(random_ns(200.0, 400.0));
    count_start_edges(functional_edges);
    #1000.0;
    check_status(4'b0000, 4'b1111);
    if (bus_words < 500)
      fail("too few bus words checked");
    $display("bus: %0d words checked, first word after a release at edge %0d at most", bus_words, bus_fill_worst);

    // test mode: scan_clk reaches both forwarded clocks through the clk_core
    // test mux, with the functional checks off
    armed = 1'b0;
    ring_armed = 1'b0;
    core_armed = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    for (int i = 0; i < 16; i++) begin
      #10.0;
      if (clk_core_px !== scan_clk || clk_core_rb !== scan_clk)
        fail("in test mode clk_core_px or clk_core_rb does not follow scan_clk in its high phase");
      #20.0;
      if (clk_core_px !== scan_clk || clk_core_rb !== scan_clk)
        fail("in test mode clk_core_px or clk_core_rb does not follow scan_clk in its low phase");
      @(posedge scan_clk);
    end
    $display("test mode: clk_core_px and clk_core_rb follow scan_clk");

    // the same core reset in test mode skips the two synchronizer cycles
    rst_core_n = 1'b0;
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    #(random_ns(2.0, 15.0));
    rst_core_n = 1'b1;
    count_start_edges(test_edges);
    test_mode = 1'b0;
    if (test_edges != functional_edges - 2)
      fail($sformatf("rb_ready rose %0d clk_core edges after a core reset in test mode and %0d in functional mode, expected two fewer in test mode",
                     test_edges, functional_edges));
    $display("core reset: rb_ready after %0d clk_core edges in functional mode and %0d in test mode",
             functional_edges, test_edges);
  endtask

  task automatic run_low_rate();
    osc_half = 11.9;
    configure(1, 32'h0003_0201, 32'h100B_0603);
    switch_rate(1'b0);
    wait_switch(400.0);
    load_gain_table();
    wait_core_ready();
    rb_enable = 1'b1;
    rb_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 95;
    evolve(100);
    enqueue_frame(READBACK, 1);
    wait_until_drained(400000.0);
    check_status(4'b0000, 4'b1111);
    check_frames_register();
    check_tiles(2);
  endtask

  // short core resets
  int      short_pulses = 0;
  int      short_faulty = 0;
  real     short_restart_worst = 0.0;
  bit      restart_watch = 1'b0;
  real     restart_phase_limit = 0.0;
  realtime restart_edge_time = -1.0;
  realtime restart_rise_time = -1.0;

  // no restart bound is given for a core reset, so the 12 clk_osc cycles allowed after a
  // clk_vid loss are used, counted from the release
  localparam real SHORT_RESTART_OSC_CYCLES = 12.0;

  // the vid leg's block is set at the third clk_osc fall after the assertion and released
  // later, so the clock is watched for 16 clk_osc cycles after the release
  localparam real SHORT_WATCH_OSC_CYCLES = 16.0;

  // once restarted, clk_core_px must run without a stop until the next reset
  always @(posedge clk_core_px or negedge clk_core_px) begin
    if (restart_watch && $realtime - restart_edge_time > restart_phase_limit)
      fail($sformatf("clk_core_px stopped for %0.3f ns after its restart from a core reset",
                     $realtime - restart_edge_time));
    if (clk_core_px === 1'b1 && restart_rise_time < core_reset_end)
      restart_rise_time = $realtime;
    restart_edge_time = $realtime;
  end

  task automatic short_reset_pulses(int count, int source);
    real cycles;
    real watch;
    int faults;
    for (int i = 0; i < count; i++) begin
      // 38 to 42 MHz in even picoseconds, which keeps clk_osc edges off clk_vid edges
      osc_half = real'(2 * $urandom_range(6579, 5953)) / 1000.0;
      #(random_ns(0.0, 60.0));
      faults = fail_count;
      core_reset(random_ns(1.0, 25.0));

      // restart from the selected source
      wait_source(source, SHORT_RESTART_OSC_CYCLES * 2.0 * osc_half);
      cycles = (restart_rise_time - core_reset_end) / (2.0 * osc_half);
      if (cycles > short_restart_worst)
        short_restart_worst = cycles;

      // no stop after the restart
      restart_phase_limit = 1.5 * (source == SOURCE_VID ? vid_half : osc_half);
      restart_watch = 1'b1;
      watch = core_reset_end + SHORT_WATCH_OSC_CYCLES * 2.0 * osc_half - $realtime;
      #(watch > 4.0 * osc_half ? watch : 4.0 * osc_half);
      if ($realtime - restart_edge_time > restart_phase_limit)
        fail($sformatf("clk_core_px stopped for %0.3f ns after its restart from a core reset",
                       $realtime - restart_edge_time));
      restart_watch = 1'b0;

      short_pulses++;
      if (fail_count != faults)
        short_faulty++;
    end
  endtask

  task automatic run_short_resets();
    int  high_pulses;
    int  high_faulty;
    real high_restart;
    configure(1, 32'h0003_0201, 32'h100B_0603);
    load_gain_table();
    wait_core_ready();
    fail_counting = $test$plusargs("keep_going");

    stage("short core resets in high-rate mode, ports idle");
    short_reset_pulses(100, SOURCE_VID);

    stage("short core resets in high-rate mode, host frames offered");
    feed_change = 30;
    feed_host = 1'b1;
    host_enable = 1'b1;
    ready_mode = 1;
    ready_percent = 80;
    short_reset_pulses(99, SOURCE_VID);
    feed_host = 1'b0;
    short_reset_pulses(1, SOURCE_VID);
    high_pulses = short_pulses;
    high_faulty = short_faulty;
    high_restart = short_restart_worst;
    $display("short core resets in high-rate mode: %0d, %0d with a fault, restart at most %0.2f clk_osc cycles after the release",
             high_pulses, high_faulty, high_restart);
    short_restart_worst = 0.0;
    wait_core_ready();
    evolve(30);
    enqueue_frame(HOST, 1);
    wait_until_drained(400000.0);
    check_status(4'b0010, 4'b1111);

    stage("short core resets in low-rate mode, readback frames offered");
    switch_rate(1'b0);
    wait_switch(400.0);
    feed_rb = 1'b1;
    short_reset_pulses(39, SOURCE_OSC);
    feed_rb = 1'b0;
    short_reset_pulses(1, SOURCE_OSC);
    wait_core_ready();
    evolve(30);
    enqueue_frame(READBACK, 1);
    wait_until_drained(400000.0);

    stage("short core resets in low-rate mode, clk_vid stopped");
    vid_pause();
    short_reset_pulses(40, SOURCE_OSC);
    vid_resume();
    wait_core_ready();
    $display("short core resets in low-rate mode: %0d, %0d with a fault, restart at most %0.2f clk_osc cycles after the release",
             short_pulses - high_pulses, short_faulty - high_faulty, short_restart_worst);
    fail_counting = 1'b0;
    if (short_faulty > 0)
      fail($sformatf("%0d of %0d short core resets gave a clk_core_px fault", short_faulty, short_pulses));
    check_status(4'b0000, 4'b1111);
    $display("FIGURE short_reset_restart_osc_cycles %0.2f",
             high_restart > short_restart_worst ? high_restart : short_restart_worst);
  endtask

  // run control
  real watchdog_ns = 3000000.0;
  string self_test;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_trace = $test$plusargs("ring_trace");
    void'($urandom(seed));
    vid_half = period_ns / 2.0;
    for (int t = 0; t < TILES; t++)
      content[t] = 0;
    ring_previous[0] = idle_slot();
    ring_previous[1] = idle_slot();
    ring_previous[0].check = 1'b0;
    ring_previous[1].check = 1'b0;
    bus_sent[0] = '0;
    bus_sent[1] = '0;
    model = new(LANES);

    // resets fall just after time zero, so that every reset flop sees the edge
    // in four-state simulation, also those whose clock does not run yet
    #0.001;
    rst_vid_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;

    self_test = model_self_test();
    if (self_test != "")
      fail({"model self-test: ", self_test});
    $display("model self-test passed, LANES %0d, test %s, seed %0d", LANES, test_name, seed);

    power_up(test_name != "vid_stop", 1'b1);
    case (test_name)
      "workload":    run_workload();
      "rate_switch": run_rate_switch();
      "pulses":      run_pulses();
      "resets": begin
        run_resets();
        run_short_resets();
      end
      "vid_stop":    run_vid_stop();
      "abandon":     run_abandon();
      "seam":        run_seam();
      "stalls":      run_stalls();
      "framing":     run_framing();
      "ring":        run_ring();
      "bus":         run_bus();
      "low_rate":    run_low_rate();
      default:       fail({"unknown test ", test_name});
    endcase
    if (min_phase < 3.999)
      fail("clk_core_px phase under 4 ns");
    $display("%0d beats, %0d output frames, %0d host and %0d readback words, min clk_core_px phase %0.3f ns",
             beats_checked, px_frames_seen, host_accepted, rb_accepted, min_phase);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (clocks_go);
    if (test_name == "rate_switch" || test_name == "low_rate")
      watchdog_ns = 8000000.0;
    #(watchdog_ns);
    fail_counting = 1'b0;
    fail("watchdog: run did not finish");
  end

endmodule
