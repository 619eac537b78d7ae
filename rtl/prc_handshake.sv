module prc_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic ready,
  output logic done
);

  logic       ack_seen;
  logic [1:0] settle_q;

  prc_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  // After a reset the other side may still hold ack high from an earlier
  // transfer. Nothing starts until the synchronizer shows its real value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
      req <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (req) begin
        req <= !ack_seen;
      end else begin
        req <= start & ready;
      end
    end
  end

  assign ready = settle_q[1] & !req & !ack_seen;
  assign done = req & ack_seen;

endmodule
