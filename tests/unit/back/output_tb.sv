module output_tb;
  import prc_pkg::*;

  localparam int LANE_LATENCY = DECOMP_LATENCY + 4;
  localparam int GROUPS = 1080 / LANES;
  localparam int BEATS = 1080 / 4;
  localparam int LINES = 3;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   lane_valid;
  logic [LANES-1:0][29:0] lane_pixel;
  logic                   lane_sol;
  logic                   lane_sof;
  logic [17:0]            lane_rate;
  logic [119:0]           px_data;
  logic                   px_valid;
  logic                   px_sof;
  logic                   px_sol;
  logic [17:0]            px_rate;
  logic                   px_ready = 1'b0;
  logic                   drain_ready;
  logic                   lanes_idle;
  logic                   frame_done;
  logic                   drain_valid = 1'b0;

  prc_output dut (.*);

  always #4 clk = ~clk;

  function automatic logic [29:0] pixel_of(input int frame, input int line, input int x);
    return {4'(frame), 7'(line), 11'(x), 8'(frame * 7 + line * 3 + x)};
  endfunction

  function automatic logic [17:0] rate_of(input int frame, input int line);
    return 18'(frame * 1000 + line * 37 + 5);
  endfunction

  // drain side: issues a group only with credit
  typedef struct packed {
    logic                   valid;
    logic                   sol;
    logic                   sof;
    logic [17:0]            rate;
    logic [LANES-1:0][29:0] pixel;
  } group_t;

  group_t issue = '0;
  group_t lane_pipe [LANE_LATENCY];
  int     issue_percent = 100;
  int     issue_frame = 0;
  int     issue_line = 0;
  int     issue_group = 0;
  int     last_frame = 0;

  always @(negedge clk) begin
    drain_valid = rst_n && drain_ready && issue_frame < last_frame && $urandom_range(0, 99) < issue_percent;
    issue = '0;
    if (drain_valid) begin
      issue.valid = 1'b1;
      issue.sol = issue_group == 0;
      issue.sof = issue_group == 0 && issue_line == 0;
      issue.rate = issue_group == 0 ? rate_of(issue_frame, issue_line) : 18'($urandom);
      for (int k = 0; k < LANES; k++)
        issue.pixel[k] = pixel_of(issue_frame, issue_line, issue_group * LANES + k);
      issue_group++;
      if (issue_group == GROUPS) begin
        issue_group = 0;
        issue_line++;
        if (issue_line == LINES) begin
          issue_line = 0;
          issue_frame++;
        end
      end
    end
  end

  // lanes: a fixed latency
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANE_LATENCY; i++)
        lane_pipe[i] <= '0;
    end else begin
      lane_pipe[0] <= issue;
      for (int i = 1; i < LANE_LATENCY; i++)
        lane_pipe[i] <= lane_pipe[i-1];
    end
  end

  assign lane_valid = lane_pipe[LANE_LATENCY-1].valid;
  assign lane_sol = lane_pipe[LANE_LATENCY-1].sol;
  assign lane_sof = lane_pipe[LANE_LATENCY-1].sof;
  assign lane_rate = lane_pipe[LANE_LATENCY-1].rate;
  assign lane_pixel = lane_pipe[LANE_LATENCY-1].pixel;

  // timing controller: random back-pressure
  int ready_mode = 0;
  int stall = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: px_ready = 1'b1;
      1: px_ready = 1'($urandom);
      2: px_ready = $urandom_range(0, 9) != 0;
      default: begin
        if (stall > 0)
          stall--;
        else if ($urandom_range(0, 99) == 0)
          stall = $urandom_range(5, 60);
        px_ready = stall == 0;
      end
    endcase
  end

  // port checks
  int           errors = 0;
  int           beats = 0;
  int           out_frame = 0;
  int           out_line = 0;
  int           out_beat = 0;
  int           frames_since_reset = 0;
  int           done_pulses = 0;
  int           done_wanted = 0;
  int           in_flight = 0;
  logic         held = 1'b0;
  logic [119:0] held_data;
  logic         held_sol;
  logic         held_sof;
  logic [17:0]  held_rate;
  logic         fresh = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (px_valid !== 1'b1 || px_data !== held_data || px_sol !== held_sol || px_sof !== held_sof ||
                   (held_sol && px_rate !== held_rate)))
        fail("beat changed before it was taken");
      if (px_valid && px_ready) begin
        for (int i = 0; i < 4; i++)
          if (px_data[30*i +: 30] !== pixel_of(out_frame, out_line, 4 * out_beat + i))
            fail($sformatf("frame %0d line %0d beat %0d pixel %0d is %h", out_frame, out_line, out_beat, i,
                           px_data[30*i +: 30]));
        if (px_sol !== (out_beat == 0) || px_sof !== (out_beat == 0 && out_line == 0))
          fail($sformatf("frame %0d line %0d beat %0d has sol %b sof %b", out_frame, out_line, out_beat, px_sol, px_sof));
        if (px_sol && px_rate !== rate_of(out_frame, out_line))
          fail($sformatf("frame %0d line %0d rate %h", out_frame, out_line, px_rate));
        beats++;
        out_beat++;
        if (out_beat == BEATS) begin
          out_beat = 0;
          out_line++;
          if (out_line == LINES) begin
            out_line = 0;
            out_frame++;
          end
        end
      end
      held = px_valid && !px_ready;
      held_data = px_data;
      held_sol = px_sol;
      held_sof = px_sof;
      held_rate = px_rate;
      fresh = !px_valid || px_ready;
      in_flight = in_flight + int'(drain_valid) - int'(lane_valid);
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      logic want_done;
      if (lanes_idle !== (in_flight == 0))
        fail($sformatf("lanes_idle %b with %0d groups in flight", lanes_idle, in_flight));
      want_done = px_valid && px_sof && fresh;
      if (px_valid && px_sof && fresh)
        frames_since_reset++;
      if (frame_done !== want_done)
        fail($sformatf("frame_done %b, expected %b", frame_done, want_done));
      if (frame_done)
        done_pulses++;
      if (want_done)
        done_wanted++;
    end
  end

  task automatic run_until(input int frame);
    last_frame = frame;
    while (out_frame < frame)
      @(negedge clk);
  endtask

  initial begin
    int first_beat;
    int cycles;
    int throughput_beats;

    repeat (3) @(negedge clk);
    if (px_valid !== 1'b0 || drain_ready !== 1'b0)
      fail("port or credit active in reset");
    rst_n = 1'b1;

    // random issue and back-pressure
    issue_percent = 70;
    ready_mode = 1;
    run_until(2);
    ready_mode = 2;
    issue_percent = 95;
    run_until(3);

    // sustained rate: no issue gaps, no back-pressure
    ready_mode = 0;
    issue_percent = 100;
    last_frame = 5;
    while (!(px_valid && px_sof && out_frame == 4))
      @(negedge clk);
    first_beat = beats;
    cycles = 0;
    while (out_frame == 4) begin
      @(negedge clk);
      cycles++;
    end
    throughput_beats = beats - first_beat;
    $display("sustained: %0d beats in %0d cycles at %0d lanes", throughput_beats, cycles, LANES);
    if (throughput_beats != LINES * BEATS || cycles * LANES > throughput_beats * 4 + 4)
      fail("port slower than the lanes");

    // long stalls against a drain that always issues
    ready_mode = 3;
    run_until(7);

    // core reset in mid-frame, then a group in the first cycle with credit
    ready_mode = 1;
    issue_percent = 100;
    last_frame = 9;
    while (!(out_frame == 7 && out_line == 1))
      @(negedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (px_valid !== 1'b0 || drain_ready !== 1'b0)
      fail("port or credit active in reset");
    @(negedge clk);
    drain_valid = 1'b0;
    issue = '0;
    issue_frame = 8;
    issue_line = 0;
    issue_group = 0;
    out_frame = 8;
    out_line = 0;
    out_beat = 0;
    in_flight = 0;
    held = 1'b0;
    fresh = 1'b1;
    frames_since_reset = 0;
    @(negedge clk);
    if (px_valid !== 1'b0 || drain_ready !== 1'b0)
      fail("port or credit active in reset");
    rst_n = 1'b1;
    run_until(11);
    ready_mode = 3;
    run_until(12);

    repeat (LANE_LATENCY + 4) @(negedge clk);
    if (in_flight != 0 || !lanes_idle || px_valid)
      fail("groups left in flight");
    if (done_pulses != 12 || done_wanted != 12)
      fail($sformatf("%0d frame_done pulses, expected 12", done_pulses));
    $display("output: %0d beats at %0d lanes, %0d frame_done pulses, %0d errors", beats, LANES, done_pulses, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
