module prc_output
  import prc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lane_valid,
  input  logic [LANES-1:0][29:0] lane_pixel,
  input  logic                   lane_sol,
  input  logic                   lane_sof,
  input  logic [17:0]            lane_rate,
  output logic [119:0]           px_data,
  output logic                   px_valid,
  output logic                   px_sof,
  output logic                   px_sol,
  output logic [17:0]            px_rate,
  input  logic                   px_ready,
  output logic                   drain_ready,
  output logic                   lanes_idle,
  output logic                   frame_done,
  input  logic                   drain_valid
);

  // The credit counts every issued pixel until its beat leaves the port, so no
  // group can find the buffer full. A group holds credit for the lane latency
  // plus three cycles (buffer write, port load, port), so DEPTH entries and the
  // port register let a beat leave every cycle.
  localparam int SEAM_LATENCY = 4;
  localparam int DEPTH = DECOMP_LATENCY + SEAM_LATENCY + 2;
  localparam int CREDIT_PIXELS = 4 * (DEPTH + 1);

  // a beat is written in parts of PART_PIXELS, so a group can end mid-beat
  localparam int PART_PIXELS = (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int PARTS = 4 / PART_PIXELS;

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDIT_PIXELS + 1);
  localparam int FLIGHT_BITS = $clog2(CREDIT_PIXELS / LANES + 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pixels already in the beat being filled
  logic [1:0] phase;
  logic       beat_done;

  assign beat_done = lane_valid && 3'(phase) + 3'(LANES) >= 3'd4;

  if (LANES % 4 == 0) begin : g_aligned
    assign phase = 2'd0;
  end else begin : g_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        phase <= 2'd0;
      else if (lane_valid)
        phase <= phase + 2'(LANES);
    end
  end

  // slot j of a beat takes lane j - phase, in the next entry when j < phase
  logic [POINTER_BITS-1:0] write_entry;
  logic [POINTER_BITS-1:0] next_entry;
  logic [3:0][1:0]         slot_lane;
  logic [3:0][29:0]        slot_pixel;

  assign next_entry = advance(write_entry);

  for (genvar j = 0; j < 4; j++) begin : g_slot
    assign slot_lane[j] = 2'(j) - phase;

    always_comb begin
      slot_pixel[j] = lane_pixel[0];
      for (int k = 1; k < LANES; k++)
        if (slot_lane[j] == 2'(k))
          slot_pixel[j] = lane_pixel[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_entry <= '0;
    else if (beat_done)
      write_entry <= next_entry;
  end

  // buffer entries
  logic [119:0] entry_pixel [DEPTH];
  logic         entry_sol [DEPTH];
  logic         entry_sof [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [PARTS-1:0] part_write;

    for (genvar p = 0; p < PARTS; p++) begin : g_part
      localparam int FIRST = p * PART_PIXELS;

      logic                          target;
      logic [PART_PIXELS*30-1:0]     part_pixel;

      assign target = (FIRST < phase) ? (next_entry == POINTER_BITS'(e)) : (write_entry == POINTER_BITS'(e));
      assign part_write[p] = lane_valid && {1'b0, slot_lane[FIRST]} < 3'(LANES) && target;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          part_pixel <= '0;
        else if (part_write[p])
          part_pixel <= slot_pixel[FIRST +: PART_PIXELS];
      end

      assign entry_pixel[e][FIRST*30 +: PART_PIXELS*30] = part_pixel;
    end

    // line and frame marks go with the first slot
    logic sol;
    logic sof;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sol <= 1'b0;
        sof <= 1'b0;
      end else if (part_write[0]) begin
        sol <= lane_sol && slot_lane[0] == 2'd0;
        sof <= lane_sof && slot_lane[0] == 2'd0;
      end
    end

    assign entry_sol[e] = sol;
    assign entry_sof[e] = sof;
  end

  // port register
  logic [POINTER_BITS-1:0] read_entry;
  logic [FILL_BITS-1:0]    filled;
  logic                    load;
  logic                    leave;

  assign load = filled != '0 && (!px_valid || px_ready);
  assign leave = px_valid && px_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
      filled <= '0;
    end else begin
      if (load)
        read_entry <= advance(read_entry);
      filled <= filled + FILL_BITS'(beat_done) - FILL_BITS'(load);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= '0;
      px_sol <= 1'b0;
      px_sof <= 1'b0;
    end else if (load) begin
      px_valid <= 1'b1;
      px_data <= entry_pixel[read_entry];
      px_sol <= entry_sol[read_entry];
      px_sof <= entry_sof[read_entry];
    end else if (px_ready) begin
      px_valid <= 1'b0;
    end
  end

  // The rate map is taken when a line's first group arrives. It holds until the
  // next line's, which is more beats away than the buffer holds, so it stays
  // valid while the line's first beat waits at the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      px_rate <= '0;
    else if (lane_valid && lane_sol)
      px_rate <= lane_rate;
  end

  // frames are counted as their first beat reaches the port, since an
  // abandoned frame has no last-line marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_done <= 1'b0;
    else
      frame_done <= load && entry_sof[read_entry];
  end

  // credit and groups in flight
  logic [CREDIT_BITS-1:0] committed;
  logic [CREDIT_BITS-1:0] committed_next;
  logic [FLIGHT_BITS-1:0] in_flight;
  logic [FLIGHT_BITS-1:0] in_flight_next;

  assign committed_next = committed + (drain_valid ? CREDIT_BITS'(LANES) : '0) - (leave ? CREDIT_BITS'(4) : '0);
  assign in_flight_next = in_flight + FLIGHT_BITS'(drain_valid) - FLIGHT_BITS'(lane_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      in_flight <= '0;
      drain_ready <= 1'b0;
      lanes_idle <= 1'b1;
    end else begin
      committed <= committed_next;
      in_flight <= in_flight_next;
      drain_ready <= committed_next <= CREDIT_BITS'(CREDIT_PIXELS - LANES);
      lanes_idle <= in_flight_next == '0;
    end
  end

  issue_with_credit: assert property (@(posedge clk) disable iff (!rst_n) drain_valid |-> drain_ready);
  arrival_issued: assert property (@(posedge clk) disable iff (!rst_n) lane_valid |-> in_flight != '0);
  line_aligned: assert property (@(posedge clk) disable iff (!rst_n) lane_valid && lane_sol |-> phase == 2'd0);

endmodule
