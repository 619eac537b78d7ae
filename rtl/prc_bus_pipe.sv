module prc_bus_pipe
  import prc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BUS_WIDTH-1:0] bus_in,
  output logic [BUS_WIDTH-1:0] bus_out
);

  logic [BUS_WIDTH-1:0] stage1_q;
  logic [BUS_WIDTH-1:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= bus_in;
      stage2_q <= stage1_q;
    end
  end

  assign bus_out = stage2_q;

endmodule
