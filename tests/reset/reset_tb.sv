`timescale 1ns/1ps

module reset_tb;

  localparam realtime VID_PERIOD = 8ns;
  localparam realtime OSC_PERIOD = 25ns;
  localparam realtime RING_PERIOD = 50ns;

  localparam realtime ASSERT_AT = 1ns;
  localparam realtime ACTED = 1us;
  localparam realtime RING_RELEASE = 3000ns;
  localparam realtime VID_RELEASE = 3500ns;
  localparam realtime CORE_RELEASE = 4000ns;
  localparam realtime SETTLE = 2us;
  localparam realtime SWEEP_SETTLE = 16us;
  localparam realtime CLOCK_WINDOW = 4us;
  localparam realtime FINISH = CORE_RELEASE + SWEEP_SETTLE + CLOCK_WINDOW;
  localparam realtime STEP = 0.5ns;

  logic          clk_vid = 1'b0;
  logic          clk_osc = 1'b0;
  logic          clk_ring = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_vid_n = 1'b1;
  logic          rst_core_n = 1'b1;
  logic          rst_ring_n = 1'b1;
  logic          rate_sel = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;
  wire  [39:0]   scan_out;
  logic [151:0]  bus_in = '0;
  wire  [151:0]  bus_out;
  logic [39:0]   host_data = '0;
  logic          host_valid = 1'b0;
  logic          host_sof = 1'b0;
  wire           host_ready;
  logic [39:0]   rb_data = '0;
  logic          rb_valid = 1'b0;
  logic          rb_sof = 1'b0;
  wire           rb_ready;
  wire           clk_core_rb;
  wire  [119:0]  px_data;
  wire           px_valid;
  wire           px_sof;
  wire           px_sol;
  wire  [17:0]   px_rate;
  logic          px_ready = 1'b1;
  wire           clk_core_px;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_sop = 1'b0;
  wire  [7:0]    ring_out_data;
  wire           ring_out_valid;
  wire           ring_out_sop;

  kilrush_prc dut (.*);

  // run cases
  string   run_case;
  bit      vid_running;
  realtime core_period;
  bit      scan_out_checked;

  initial begin
    if (!$value$plusargs("case=%s", run_case)) run_case = "high_rate";
    scan_out_checked = !$test$plusargs("netlist");
    case (run_case)
      "high_rate":  begin vid_running = 1'b1; rate_sel = 1'b1; core_period = VID_PERIOD; end
      "low_rate":   begin vid_running = 1'b1; rate_sel = 1'b0; core_period = OSC_PERIOD; end
      "vid_absent": begin vid_running = 1'b0; rate_sel = 1'b1; core_period = OSC_PERIOD; end
      default: begin
        $error("RESET FAIL: unknown case %s", run_case);
        $finish;
      end
    endcase
  end

  initial begin
    #(VID_PERIOD / 2);
    if (vid_running)
      forever #(VID_PERIOD / 2) clk_vid = ~clk_vid;
  end

  always #(OSC_PERIOD / 2) clk_osc = ~clk_osc;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // resets fall just after time zero, so that reset branches see an edge
  initial begin
    #(ASSERT_AT);
    rst_vid_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(RING_RELEASE - ASSERT_AT) rst_ring_n = 1'b1;
      #(VID_RELEASE - ASSERT_AT) rst_vid_n = 1'b1;
      #(CORE_RELEASE - ASSERT_AT) rst_core_n = 1'b1;
    join
  end

  // observed outputs
  localparam int SIGNALS = 11;
  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int VID = 2;
  localparam int TEST = 3;

  const string NAME [SIGNALS] = '{"host_ready", "rb_ready", "px_valid", "px_sof", "px_sol",
                                  "clk_core_px", "clk_core_rb", "ring_out_valid", "ring_out_sop",
                                  "bus_out", "scan_out"};
  const int DOMAIN [SIGNALS] = '{CORE, CORE, CORE, CORE, CORE, CORE, CORE, RING, RING, VID, TEST};
  const bit LOW_IN_RESET [SIGNALS] = '{1, 1, 1, 0, 0, 1, 0, 1, 0, 1, 1};

  function automatic logic level(int index);
    case (index)
      0: return host_ready;
      1: return rb_ready;
      2: return px_valid;
      3: return px_sof;
      4: return px_sol;
      5: return clk_core_px;
      6: return clk_core_rb;
      7: return ring_out_valid;
      8: return ring_out_sop;
      9: return $isunknown(bus_out) ? 1'bx : |bus_out;
      default: return $isunknown(scan_out) ? 1'bx : |scan_out;
    endcase
  endfunction

  function automatic realtime release_time(int domain);
    case (domain)
      CORE: return CORE_RELEASE;
      RING: return RING_RELEASE;
      VID: return VID_RELEASE;
      default: return 0;
    endcase
  endfunction

  int      unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];
  int      high_in_reset [SIGNALS];
  realtime first_high [SIGNALS];

  // unknown or floating: from the time the reset has acted, in reset as
  // after release; high: only while the domain is held in reset
  initial begin
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      high_in_reset[index] = 0;
    end
    #(ASSERT_AT + ACTED);
    while ($realtime < FINISH) begin
      for (int index = 0; index < SIGNALS; index++) begin
        logic value;
        realtime released;
        if (NAME[index] == "scan_out" && !scan_out_checked) continue;
        value = level(index);
        released = release_time(DOMAIN[index]);
        if ($isunknown(value)) begin
          if (DOMAIN[index] == TEST || $realtime < released || $realtime >= released + SETTLE) begin
            if (unknown_count[index] == 0) first_unknown[index] = $realtime;
            unknown_count[index]++;
          end
        end else if (value && LOW_IN_RESET[index] && (DOMAIN[index] == TEST || $realtime < released)) begin
          if (high_in_reset[index] == 0) first_high[index] = $realtime;
          high_in_reset[index]++;
        end
      end
      #(STEP);
    end
  end

  // clk_core after the sweep: running, known and from the expected source
  int      core_edges = 0;
  realtime last_edge;
  realtime edge_gap;

  always @(posedge clk_core_px)
    if ($realtime >= FINISH - CLOCK_WINDOW) begin
      if (core_edges > 0) edge_gap = $realtime - last_edge;
      last_edge = $realtime;
      core_edges++;
    end

  initial begin
    int failures;
    int checks;
    int expected_edges;
    string verdict;

    #(FINISH + STEP);
    failures = 0;
    checks = 1;
    $display("case %s, resets released: ring %0.0f ns, vid %0.0f ns, core %0.0f ns",
             run_case, RING_RELEASE, VID_RELEASE, CORE_RELEASE);

    for (int index = 0; index < SIGNALS; index++) begin
      string window;
      if (NAME[index] == "scan_out" && !scan_out_checked) begin
        $display("%15s  not checked", NAME[index]);
        continue;
      end
      if (DOMAIN[index] == TEST)
        window = $sformatf("known and low from %0.0f ns", ASSERT_AT + ACTED);
      else
        window = $sformatf("known %0.0f to %0.0f ns and from %0.0f ns",
                           ASSERT_AT + ACTED, release_time(DOMAIN[index]),
                           release_time(DOMAIN[index]) + SETTLE);
      checks++;
      verdict = "ok";
      if (unknown_count[index] != 0) begin
        verdict = $sformatf("FAIL, unknown at %0.1f ns", first_unknown[index]);
        failures++;
      end else if (high_in_reset[index] != 0) begin
        verdict = $sformatf("FAIL, high in reset at %0.1f ns", first_high[index]);
        failures++;
      end
      $display("%15s  %s%s, %b at the end  %s", NAME[index], window,
               (LOW_IN_RESET[index] && DOMAIN[index] != TEST) ? ", low in reset" : "",
               level(index), verdict);
    end

    expected_edges = int'(CLOCK_WINDOW / core_period);
    verdict = "ok";
    if (core_edges < expected_edges - 2 || core_edges > expected_edges + 2 ||
        edge_gap < core_period * 0.99 || edge_gap > core_period * 1.01) begin
      verdict = "FAIL";
      failures++;
    end
    $display("%15s  %0d rising edges in the last %0.0f ns, period %0.2f ns, %0.2f ns expected  %s",
             "clk_core_px", core_edges, CLOCK_WINDOW, edge_gap, core_period, verdict);

    if (failures != 0)
      $error("RESET FAIL: %0d of %0d checks", failures, checks);
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
