module prc_lb_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [WIDTH-1:0]         second,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [COUNT_BITS-1:0]       write_index;

  assign shifted = slots >> WIDTH;
  assign write_index = count - COUNT_BITS'(pop);
  assign head = slots[0];
  assign second = slots[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (COUNT_BITS'(i) == write_index)) begin
          slots[i] <= push_data;
        end else if (pop) begin
          slots[i] <= shifted[i];
        end
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
