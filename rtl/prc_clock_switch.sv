module prc_clock_switch (
  input  logic clk_vid,
  input  logic clk_osc,
  input  logic clk_vid_fall,
  input  logic clk_osc_root,
  input  logic clk_osc_fall,
  input  logic vid_rst_n,
  input  logic osc_rst_n,
  input  logic rate_sel,
  input  logic vid_hold,
  input  logic vid_lost,
  input  logic vid_kill,
  input  logic vid_block,
  input  logic reset_seen,
  input  logic scan_en,
  output logic clk_switch,
  output logic vid_on,
  output logic vid_idle
);

  // The legs pass one token with a four-phase handshake. The osc leg runs
  // only while it holds the token (osc_grant and the echoed vid_ack both
  // low), the vid leg only while vid_ack is high, and vid_ack can rise only
  // on a grant that the osc leg has not yet seen taken. A short rate_sel
  // pulse therefore can never enable both legs at once.

  logic vid_rate_meta;
  logic vid_rate_q;
  logic vid_hold_meta;
  logic vid_hold_q;
  logic vid_grant_meta;
  logic vid_grant_q;
  logic vid_request;
  logic vid_ack;
  logic vid_ack_next;
  logic vid_enable_next;
  logic osc_ack_meta;
  logic osc_ack_q;
  logic osc_request_meta;
  logic osc_request_q;
  logic osc_grant;
  logic osc_want;
  logic osc_enable;
  logic vid_block_n;
  logic gclk_vid;
  logic gclk_osc;
  logic leg_vid_n;
  logic leg_osc_n;

  // vid leg, falling edges of clk_vid_root: rate_sel, vid_hold and the grant
  // each pass two flops of their own before the leg logic
  always_ff @(posedge clk_vid_fall or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      vid_rate_meta <= 1'b0;
      vid_rate_q <= 1'b0;
      vid_hold_meta <= 1'b0;
      vid_hold_q <= 1'b0;
      vid_grant_meta <= 1'b0;
      vid_grant_q <= 1'b0;
      vid_ack <= 1'b0;
      vid_on <= 1'b0;
      vid_idle <= 1'b0;
    end else begin
      vid_rate_meta <= rate_sel;
      vid_rate_q <= vid_rate_meta;
      vid_hold_meta <= vid_hold;
      vid_hold_q <= vid_hold_meta;
      vid_grant_meta <= osc_grant;
      vid_grant_q <= vid_grant_meta;
      vid_ack <= vid_ack_next;
      vid_on <= vid_enable_next;
      vid_idle <= !vid_enable_next;
    end
  end

  // vid_on is the gate enable itself, so the core's view of it lags only by
  // its synchronizer
  assign vid_request = vid_rate_q | vid_hold_q;
  assign vid_ack_next = vid_grant_q | (vid_ack & vid_request);
  assign vid_enable_next = vid_ack_next & vid_request;

  // vid_ack is sampled on the rising edge and again on the falling edge, so
  // the osc leg starts half an osc cycle sooner than with two falling edges.
  // Without it a switch to clk_osc misses four osc cycles at 42 MHz.
  always_ff @(posedge clk_osc_root or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      osc_ack_meta <= 1'b0;
    end else begin
      osc_ack_meta <= vid_ack;
    end
  end

  // the osc request is sampled on a rising edge first for the same reason,
  // so that a switch to clk_vid keeps within four osc cycles
  always_ff @(posedge clk_osc_root or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      osc_request_meta <= 1'b0;
    end else begin
      osc_request_meta <= !rate_sel;
    end
  end

  // osc leg, falling edges of clk_osc_root
  // The block is set one edge after the loss or the reset sample that sets it,
  // so the grant waits for both as well. A core reset that spans no osc edge
  // releases this leg before the block is set, and a grant then would open
  // the vid leg's gate just before the block is released.
  always_ff @(posedge clk_osc_fall or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      osc_ack_q <= 1'b0;
      osc_request_q <= 1'b0;
      osc_grant <= 1'b0;
    end else begin
      osc_ack_q <= osc_ack_meta;
      osc_request_q <= osc_request_meta;
      osc_grant <= !vid_lost & !reset_seen & !vid_block & !osc_ack_q & (osc_grant | !osc_request_q);
    end
  end

  assign osc_want = osc_request_q | vid_lost | vid_kill;
  assign osc_enable = !osc_grant & !osc_ack_q & osc_want;

  // leg gates and the NAND-NAND output
  prc_clock_gate u_vid_gate (
    .clk(clk_vid),
    .enable(vid_on),
    .test_enable(scan_en),
    .gated_clk(gclk_vid)
  );

  prc_clock_gate u_osc_gate (
    .clk(clk_osc),
    .enable(osc_enable),
    .test_enable(scan_en),
    .gated_clk(gclk_osc)
  );

  assign vid_block_n = !vid_block;

  prc_cell_nand2 u_vid_nand (
    .a(gclk_vid),
    .b(vid_block_n),
    .y(leg_vid_n)
  );

  prc_cell_nand2 u_osc_nand (
    .a(gclk_osc),
    .b(1'b1),
    .y(leg_osc_n)
  );

  prc_cell_nand2 u_out_nand (
    .a(leg_vid_n),
    .b(leg_osc_n),
    .y(clk_switch)
  );

endmodule
