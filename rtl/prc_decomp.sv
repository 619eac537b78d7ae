module prc_decomp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_block,
  input  logic [1:0]  in_pix,
  output logic        out_valid,
  output logic [29:0] out_pixel
);

  // delta select and shift
  logic [4:0]        delta_code;
  logic signed [7:0] delta;

  always_comb begin
    case (in_pix)
      2'd0:    delta_code = in_block[19:15];
      2'd1:    delta_code = in_block[14:10];
      2'd2:    delta_code = in_block[9:5];
      default: delta_code = in_block[4:0];
    endcase
  end

  assign delta = 8'(signed'(delta_code)) <<< in_block[39:38];

  // stage 1
  logic              base_valid;
  logic [17:0]       base;
  logic signed [7:0] base_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base <= '0;
      base_delta <= '0;
    end else begin
      base_valid <= in_valid;
      base <= in_block[37:20];
      base_delta <= delta;
    end
  end

  // expand, add and clamp
  logic [2:0][9:0] color;

  for (genvar c = 0; c < 3; c++) begin : g_color
    logic [5:0]         short_base;
    logic signed [11:0] sum;

    assign short_base = base[6*c +: 6];
    assign sum = $signed({2'b00, short_base, short_base[5:2]}) + 12'(base_delta);

    always_comb begin
      if (sum < 0)
        color[c] = 10'd0;
      else if (sum > 12'sd1023)
        color[c] = 10'd1023;
      else
        color[c] = sum[9:0];
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pixel <= '0;
    end else begin
      out_valid <= base_valid;
      out_pixel <= color;
    end
  end

endmodule
