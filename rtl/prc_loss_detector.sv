module prc_loss_detector (
  input  logic clk_vid_fall,
  input  logic vid_rst_n,
  input  logic clk_osc_fall,
  input  logic osc_rst_n,
  input  logic vid_idle,
  output logic vid_lost,
  output logic vid_kill,
  output logic vid_block,
  output logic reset_seen
);

  logic [2:0] vid_count;
  logic       toggle_seen;
  logic       toggle_last;
  logic       toggled;
  logic [1:0] settle_count;
  logic [1:0] quiet_count;
  logic       alive;
  logic       idle_seen;

  // Bit 2 changes every 32 ns, longer than an osc cycle and shorter than
  // two, so a running clk_vid never leaves two osc cycles without a change.
  always_ff @(posedge clk_vid_fall or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      vid_count <= 3'd0;
    end else begin
      vid_count <= vid_count + 3'd1;
    end
  end

  prc_sync u_toggle_sync (
    .clk(clk_osc_fall),
    .rst_n(osc_rst_n),
    .d(vid_count[2]),
    .q(toggle_seen)
  );

  prc_sync u_idle_sync (
    .clk(clk_osc_fall),
    .rst_n(osc_rst_n),
    .d(vid_idle),
    .q(idle_seen)
  );

  assign toggled = toggle_seen ^ toggle_last;

  // Loss after two quiet cycles, cleared by two changes. Counting starts
  // once toggle_seen and toggle_last both hold samples taken after reset.
  always_ff @(posedge clk_osc_fall or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      toggle_last <= 1'b0;
      settle_count <= 2'd0;
      quiet_count <= 2'd0;
      alive <= 1'b0;
      vid_lost <= 1'b0;
      vid_kill <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      if (toggled || settle_count != 2'd3) begin
        quiet_count <= 2'd0;
      end else if (quiet_count != 2'd2) begin
        quiet_count <= quiet_count + 2'd1;
      end
      if (vid_lost) begin
        vid_lost <= !(toggled & alive);
        alive <= (alive | toggled) & !(toggled & alive);
      end else begin
        vid_lost <= !toggled & (quiet_count == 2'd1);
        alive <= 1'b0;
      end
      // the kill holds until the vid leg reports its enable low after the
      // loss, because only then has the clock gate's latch taken the low
      vid_kill <= vid_lost | (vid_kill & !idle_seen);
    end
  end

  // core reset seen two osc edges after it is asserted
  prc_sync u_reset_sync (
    .clk(clk_osc_fall),
    .rst_n(1'b1),
    .d(!osc_rst_n),
    .q(reset_seen)
  );

  // The block holds the vid leg's output low like the kill, and also through
  // a core reset until the leg reports its enable low after it. A core reset
  // clears the leg's flops but not its gate's latch, which keeps a high
  // enable while clk_vid stays high. The block has no reset of its own, so a
  // reset can't release it, and it is set only two osc edges after the reset,
  // when any clk_vid phase it ends has lasted far longer than 4 ns.
  always_ff @(posedge clk_osc_fall) begin
    vid_block <= vid_lost | reset_seen | (vid_block & !idle_seen);
  end

endmodule
