`timescale 1ns/1ps

module tb_clocks;
  import prc_pkg::*;

  // stimulus
  logic clk_vid = 1'b0;
  logic clk_osc = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_vid_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [BUS_WIDTH-1:0] bus_in = '0;

  // responses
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
  logic [BUS_WIDTH-1:0] bus_out;

  // core model
  logic host_ready;
  logic vid_hold;

  prc_clocks dut (
    .clk_vid(clk_vid),
    .clk_osc(clk_osc),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_vid_n(rst_vid_n),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .vid_hold(vid_hold),
    .clk_core(clk_core),
    .clk_vid_root(clk_vid_root),
    .clk_ring_root(clk_ring_root),
    .rst_core_sync_n(rst_core_sync_n),
    .rst_vid_sync_n(rst_vid_sync_n),
    .rst_ring_sync_n(rst_ring_sync_n),
    .core_rate_sel(core_rate_sel),
    .core_on_vid(core_on_vid),
    .core_vid_lost(core_vid_lost),
    .host_block(host_block)
  );

  prc_bus_pipe u_bus_pipe (
    .clk(clk_vid_root),
    .rst_n(rst_vid_sync_n),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // Core guard, as in the core's input unit. host_ready and vid_hold fall on
  // the edge after the core sees rate_sel low. host_ready rises only after vid_hold
  // has been high for two cycles with core_on_vid still high, because a
  // vid leg that let go just before vid_hold returned shows a stale
  // core_on_vid for two edges. host_block clears host_ready at once.
  logic hold_request;
  logic [1:0] hold_age;

  assign hold_request = core_rate_sel & core_on_vid & !core_vid_lost;

  always_ff @(posedge clk_core or negedge rst_core_sync_n or posedge host_block) begin
    if (!rst_core_sync_n) begin
      host_ready <= 1'b0;
    end else if (host_block) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= hold_request & (hold_age == 2'd2);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      vid_hold <= 1'b0;
      hold_age <= 2'd0;
    end else begin
      vid_hold <= hold_request;
      if (!vid_hold) begin
        hold_age <= 2'd0;
      end else if (hold_age != 2'd2) begin
        hold_age <= hold_age + 2'd1;
      end
    end
  end

  // clock sources
  realtime vid_half = 4.0;
  realtime osc_half = 12.5;
  bit vid_run = 1'b1;
  logic vid_stop_level = 1'b0;

  always begin
    if (vid_run || clk_vid != vid_stop_level) begin
      #(vid_half) clk_vid = !clk_vid;
    end else begin
      @(vid_run);
    end
  end

  always #(osc_half) clk_osc = !clk_osc;
  always #25 clk_ring = !clk_ring;
  always #20 scan_clk = !scan_clk;

  // monitors
  int errors = 0;
  bit checking = 1'b0;
  realtime last_edge = 0.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  logic last_level = 1'bx;
  string source = "none";
  string last_rise_source = "none";
  int osc_rises = 0;
  int vid_rises = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
  endtask

  always @(clk_core) begin
    if (checking && !test_mode) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        fail("clk_core unknown");
      end else if (last_level === 1'b0 || last_level === 1'b1) begin
        if (clk_core == 1'b0 && ($realtime - last_edge) < min_high) begin
          min_high = $realtime - last_edge;
        end
        if (clk_core == 1'b1 && ($realtime - last_edge) < min_low) begin
          min_low = $realtime - last_edge;
        end
        if (($realtime - last_edge) < 3.9999) begin
          fail($sformatf("clk_core phase of %0.3f ns", $realtime - last_edge));
        end
      end
    end
    last_edge = $realtime;
    last_level = clk_core;
  end

  always @(posedge clk_core) begin
    if (dut.u_switch.gclk_osc === 1'b1) begin
      source = "osc";
      osc_rises++;
    end else if (dut.u_switch.leg_vid_n === 1'b0) begin
      source = "vid";
      vid_rises++;
    end else begin
      source = "other";
    end
    last_rise_source = source;
    if (checking && !test_mode && source == "osc" && host_ready) begin
      fail("host_ready high on a clk_core edge from clk_osc");
    end
  end

  always @(dut.u_switch.gclk_vid or dut.u_switch.gclk_osc) begin
    if (!test_mode && dut.u_switch.gclk_osc === 1'b1 && dut.u_switch.gclk_vid === 1'b1 && dut.u_switch.vid_kill !== 1'b1) begin
      fail("both switch legs high");
    end
  end

  // switch latency
  bit switch_pending = 1'b0;
  string switch_target;
  realtime switch_start;
  realtime worst_cycles [2];
  int switch_count [2];

  always @(posedge clk_core) begin
    if (switch_pending && source == switch_target) begin
      automatic realtime latency = $realtime - switch_start;
      automatic realtime cycles = latency / (2.0 * osc_half);
      automatic int direction = (switch_target == "vid") ? 1 : 0;
      switch_pending = 1'b0;
      switch_count[direction]++;
      if (cycles > worst_cycles[direction]) begin
        worst_cycles[direction] = cycles;
      end
      if (cycles > 4.0) begin
        fail($sformatf("switch to %s took %0.3f ns, %0.3f osc cycles", switch_target, latency, cycles));
      end
    end
  end

  // helpers
  task automatic wait_ns(input realtime duration);
    #(duration);
  endtask

  task automatic random_osc;
    osc_half = (23.81 + 2.51 * ($urandom % 10001) / 10000.0) / 2.0;
  endtask

  task automatic switch_rate(input logic value);
    switch_target = value ? "vid" : "osc";
    switch_start = $realtime;
    switch_pending = 1'b1;
    rate_sel = value;
  endtask

  task automatic expect_source(input string expected, input string label);
    int start_count;
    start_count = (expected == "vid") ? vid_rises : osc_rises;
    repeat (6) @(posedge clk_core);
    if (last_rise_source != expected || ((expected == "vid") ? vid_rises : osc_rises) < start_count + 5) begin
      fail($sformatf("%s: clk_core runs from %s, expected %s", label, last_rise_source, expected));
    end
  endtask

  task automatic wait_source(input string expected, input realtime limit, input string label);
    realtime start;
    start = $realtime;
    while (source != expected && ($realtime - start) < limit) begin
      #1;
    end
    if (source != expected) begin
      fail($sformatf("%s: no clk_core edge from %s within %0.1f ns", label, expected, limit));
    end
  endtask

  // bus pipe reference
  logic [BUS_WIDTH-1:0] bus_history [2];
  int bus_edges_since_reset = 0;

  always @(posedge clk_vid_root or negedge rst_vid_n) begin
    if (!rst_vid_n) begin
      bus_edges_since_reset = 0;
    end else if (!test_mode) begin
      if (rst_vid_sync_n) begin
        bus_edges_since_reset++;
      end
      #0.001;
      bus_history[1] = bus_history[0];
      bus_history[0] = bus_in;
    end
  end

  always @(negedge clk_vid_root) begin
    if (checking && !test_mode) begin
      if (!rst_vid_sync_n || bus_edges_since_reset < 2) begin
        if (bus_out !== '0) begin
          fail("bus_out not 0 in or just after reset");
        end
      end else if (bus_out !== bus_history[1]) begin
        fail("bus_out is not bus_in two cycles late");
      end
      bus_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // a hung clk_core must end the run as a failure
  initial begin
    #3000000;
    fail("watchdog: the test did not finish");
    $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // tests
  realtime block_time;
  realtime first_osc_time;
  int seed_dummy;

  initial begin
    worst_cycles[0] = 0.0;
    worst_cycles[1] = 0.0;
    switch_count[0] = 0;
    switch_count[1] = 0;
    #(($urandom % 8000) / 1000.0);
    rst_vid_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ns(100);
    rst_vid_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    checking = 1'b1;

    // power-up on clk_vid
    wait_source("vid", 400, "power-up on clk_vid");
    expect_source("vid", "power-up on clk_vid");
    wait_ns(300);
    if (!host_ready || !core_on_vid) begin
      fail("power-up: host_ready or core_on_vid low on clk_vid");
    end

    // rate switches at random phase
    for (int i = 0; i < 200; i++) begin
      random_osc();
      wait_ns(200 + ($urandom % 800000) / 1000.0);
      switch_rate(1'b0);
      wait_ns(600 + ($urandom % 400000) / 1000.0);
      if (switch_pending) begin
        fail("switch to osc never completed");
        switch_pending = 1'b0;
      end
      expect_source("osc", "after switch to osc");
      random_osc();
      wait_ns(($urandom % 800000) / 1000.0);
      switch_rate(1'b1);
      wait_ns(600 + ($urandom % 400000) / 1000.0);
      if (switch_pending) begin
        fail("switch to vid never completed");
        switch_pending = 1'b0;
      end
      expect_source("vid", "after switch to vid");
      if (!host_ready) begin
        fail("host_ready low after switch to vid");
      end
    end
    $display("%0.3f ns switches: %0d to osc (worst %0.3f osc cycles), %0d to vid (worst %0.3f osc cycles)",
             $realtime, switch_count[0], worst_cycles[0], switch_count[1], worst_cycles[1]);

    // short rate_sel pulses in both directions
    for (int i = 0; i < 150; i++) begin
      random_osc();
      wait_ns(($urandom % 50000) / 1000.0);
      rate_sel = !rate_sel;
      wait_ns(10 + ($urandom % 140001) / 1000.0);
      rate_sel = !rate_sel;
      wait_ns(1500);
      expect_source(rate_sel ? "vid" : "osc", $sformatf("pulse %0d", i));
      if (i == 74) begin
        switch_rate(1'b0);
        wait_ns(1500);
        switch_pending = 1'b0;
      end
    end
    $display("%0.3f ns rate_sel pulses done", $realtime);

    // clk_vid stops high and low while clk_core runs from it
    switch_rate(1'b1);
    wait_ns(1500);
    switch_pending = 1'b0;
    for (int level = 1; level >= 0; level--) begin
      random_osc();
      expect_source("vid", "before clk_vid stop");
      @(posedge clk_vid);
      if (level == 0) begin
        @(negedge clk_vid);
      end
      #1;
      vid_stop_level = level;
      vid_run = 1'b0;
      block_time = 0.0;
      first_osc_time = 0.0;
      fork
        begin
          @(posedge host_block);
          block_time = $realtime;
        end
      join_none
      wait_source("osc", 2000, "clk_vid stopped");
      first_osc_time = $realtime;
      disable fork;
      if (level == 1 && dut.u_switch.gclk_vid !== 1'b1) begin
        fail("clk_vid stopped high but the vid clock gate output is low");
      end
      if (block_time == 0.0 || !(block_time < first_osc_time)) begin
        fail("host_block not high before the first clk_osc edge on clk_core");
      end
      wait_ns(300);
      expect_source("osc", $sformatf("clk_vid stopped at %0d", level));
      if (!host_block || core_on_vid || !core_vid_lost || host_ready) begin
        fail("loss not seen: host_block, core_on_vid, core_vid_lost or host_ready wrong");
      end
      $display("%0.3f ns clk_vid stopped %s: host_block %0.3f ns before the first clk_osc edge",
               $realtime, level ? "high" : "low", first_osc_time - block_time);
      wait_ns(500);
      vid_run = 1'b1;
      wait_source("vid", 1500, "clk_vid restart");
      wait_ns(500);
      expect_source("vid", "after clk_vid restart");
      if (host_block || !core_on_vid || !host_ready) begin
        fail("loss not cleared after clk_vid restart");
      end
    end

    // clk_vid stops just after rate_sel falls
    for (int i = 0; i < 20; i++) begin
      random_osc();
      wait_ns(($urandom % 30000) / 1000.0);
      rate_sel = 1'b0;
      wait_ns(($urandom % 40000) / 1000.0);
      vid_stop_level = $urandom % 2;
      vid_run = 1'b0;
      wait_ns(800);
      expect_source("osc", "clk_vid stopped during a switch");
      vid_run = 1'b1;
      wait_ns(600);
      rate_sel = 1'b1;
      wait_ns(1500);
      expect_source("vid", "back on clk_vid");
    end
    $display("%0.3f ns clk_vid stops done", $realtime);

    // core reset at random phase on either source
    for (int i = 0; i < 40; i++) begin
      random_osc();
      rate_sel = i % 2;
      wait_ns(1500 + ($urandom % 50000) / 1000.0);
      rst_core_n = 1'b0;
      wait_ns(60);
      if (!rst_core_sync_n || rst_core_n) begin
        // rst_core_sync_n must follow the port at once
        if (rst_core_sync_n) begin
          fail("rst_core_sync_n not asserted with rst_core_n");
        end
      end
      begin
        automatic int rises = vid_rises + osc_rises;
        wait_ns(200 + ($urandom % 300000) / 1000.0);
        if (vid_rises + osc_rises != rises || clk_core !== 1'b0) begin
          fail("clk_core not stopped low during core reset");
        end
      end
      rst_core_n = 1'b1;
      wait_source(rate_sel ? "vid" : "osc", 400, "restart after core reset");
      expect_source(rate_sel ? "vid" : "osc", "after core reset");
      wait_ns(300);
      if (!rst_core_sync_n) begin
        fail("rst_core_sync_n not released");
      end
    end
    $display("%0.3f ns core resets done", $realtime);

    // rst_vid_n alone in traffic
    rate_sel = 1'b1;
    wait_ns(1500);
    for (int i = 0; i < 5; i++) begin
      wait_ns(($urandom % 50000) / 1000.0);
      rst_vid_n = 1'b0;
      wait_ns(30 + ($urandom % 50000) / 1000.0);
      if (rst_vid_sync_n) begin
        fail("rst_vid_sync_n not asserted");
      end
      rst_vid_n = 1'b1;
      wait_ns(200);
    end
    expect_source("vid", "after vid resets");

    // power-up with clk_vid absent
    vid_stop_level = 1'b0;
    vid_run = 1'b0;
    wait_ns(20);
    rst_core_n = 1'b0;
    wait_ns(100);
    checking = 1'b0;
    rst_core_n = 1'b1;
    checking = 1'b1;
    wait_source("osc", 500, "power-up without clk_vid");
    expect_source("osc", "power-up without clk_vid");
    vid_run = 1'b1;
    wait_source("vid", 1500, "clk_vid arrives after power-up");
    expect_source("vid", "clk_vid arrives after power-up");
    $display("%0.3f ns power-up without clk_vid done", $realtime);

    // test mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_ns(100);
    for (int i = 0; i < 20; i++) begin
      #(1 + ($urandom % 5000) / 1000.0);
      if (clk_core !== scan_clk || clk_vid_root !== scan_clk || clk_ring_root !== scan_clk) begin
        fail("test mode: a root is not scan_clk");
      end
      if (rst_core_sync_n !== rst_core_n || rst_vid_sync_n !== rst_vid_n || rst_ring_sync_n !== rst_ring_n) begin
        fail("test mode: a reset is not taken from its port");
      end
      if (i == 10) begin
        rst_core_n = 1'b0;
        rst_vid_n = 1'b0;
      end
    end
    $display("%0.3f ns test mode done", $realtime);

    $display("minimum clk_core phases: high %0.3f ns, low %0.3f ns", min_high, min_low);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d errors", errors);
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
