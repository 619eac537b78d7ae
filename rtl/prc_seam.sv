module prc_seam
  import prc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [29:0]     in_pixel,
  input  logic [10:0]     in_x,
  input  logic [2:0]      in_yi,
  input  logic            in_sol,
  input  logic            in_sof,
  input  logic            in_row_first,
  input  logic            in_row_last,
  input  logic [17:0]     in_cls_own,
  input  logic [17:0]     in_cls_above,
  input  logic [17:0]     in_cls_below,
  input  logic [3:0][4:0] cfg_class_w,
  input  logic            copy_valid,
  input  logic [7:0]      copy_row,
  input  logic [29:0]     copy_data,
  output logic            out_valid,
  output logic [29:0]     out_pixel,
  output logic            out_sol,
  output logic            out_sof,
  output logic [17:0]     out_rate
);

  localparam int LATENCY = 4;

  function automatic logic [1:0] class_of(input logic [17:0] row, input logic [8:0] column);
    class_of = 2'd0;
    for (int t = 0; t < 9; t++)
      class_of |= {2{column[t]}} & row[2*t +: 2];
  endfunction

  // The blend arithmetic is done modulo the register width. Every result is
  // known to fit, so the low bits are exact without sign extension.

  // horizontal weight in 1/512, step = 15 - 2 * distance, or 0 away from a seam
  function automatic logic [9:0] horizontal(input logic [4:0] here, input logic [4:0] other, input logic [3:0] step);
    return 10'({here, 5'd0}) + (10'(other) - 10'(here)) * 10'(step);
  endfunction

  // final weight in 1/8192
  function automatic logic [13:0] vertical(input logic [9:0] own, input logic [9:0] near, input logic [2:0] step);
    return 14'({own, 4'd0}) + (14'(near) - 14'(own)) * 14'(step);
  endfunction

  function automatic logic [9:0] blend_gain(input logic [9:0] table_gain, input logic [13:0] weight);
    logic [24:0] scaled;
    scaled = (25'(table_gain) - 25'd512) * 25'(weight) + 25'd4096;
    return 10'(scaled >> 13) + 10'd512;
  endfunction

  function automatic logic [9:0] apply_gain(input logic [9:0] value, input logic [9:0] gain);
    logic [19:0] scaled;
    scaled = 20'(value) * 20'(gain) + 20'd256;
    return scaled[19] ? 10'd1023 : 10'(scaled >> 9);
  endfunction

  // class weights, clamped to 16
  logic [3:0][4:0] class_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      class_weight <= '0;
    else if (in_valid && in_sof)
      for (int c = 0; c < 4; c++)
        class_weight[c] <= (cfg_class_w[c] > 5'd16) ? 5'd16 : cfg_class_w[c];
  end

  // tile column and seam position from x / 8, since 120 is a multiple of 8
  logic [7:0] x_div8;
  logic [8:0] column;
  logic [8:0] beside;
  logic [8:0] left_edge;
  logic [8:0] right_edge;
  logic [9:0] reached;

  assign x_div8 = in_x[10:3];
  assign reached[0] = 1'b1;
  assign reached[9] = 1'b0;

  for (genvar t = 1; t < 9; t++) begin : g_reached
    assign reached[t] = x_div8 >= 8'(15 * t);
  end

  for (genvar t = 0; t < 9; t++) begin : g_column
    assign left_edge[t] = t > 0 && x_div8 == 8'(15 * t);
    assign right_edge[t] = t < 8 && x_div8 == 8'(15 * t + 14);
  end

  assign column = reached[8:0] & ~reached[9:1];
  assign beside = (left_edge >> 1) | (right_edge << 1);

  logic [3:0] column_step;

  always_comb begin
    if (|left_edge)
      column_step = {~in_x[2:0], 1'b1};
    else if (|right_edge)
      column_step = {in_x[2:0], 1'b1};
    else
      column_step = 4'd0;
  end

  // neighbouring row, or the own row where there is none
  logic        use_above;
  logic        use_below;
  logic [17:0] near_row;

  assign use_above = !in_yi[2] && !in_row_first;
  assign use_below = in_yi[2] && !in_row_last;

  always_comb begin
    if (use_above)
      near_row = in_cls_above;
    else if (use_below)
      near_row = in_cls_below;
    else
      near_row = in_cls_own;
  end

  // stage 1: classes and steps
  logic [29:0]     s1_pixel;
  logic [3:0][1:0] s1_class;
  logic [3:0]      s1_column_step;
  logic [1:0]      s1_row_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_pixel <= '0;
      s1_class <= '0;
      s1_column_step <= '0;
      s1_row_step <= '0;
    end else begin
      s1_pixel <= in_pixel;
      s1_class[0] <= class_of(in_cls_own, column);
      s1_class[1] <= class_of(in_cls_own, beside);
      s1_class[2] <= class_of(near_row, column);
      s1_class[3] <= class_of(near_row, beside);
      s1_column_step <= column_step;
      s1_row_step <= in_yi[2] ? in_yi[1:0] : ~in_yi[1:0];
    end
  end

  // gain registers, one clock gate a row
  logic [29:0] gain_rows [256];

  for (genvar row = 0; row < 256; row++) begin : g_row
    logic        row_clock;
    logic [29:0] row_gain;

    prc_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_valid && copy_row == 8'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock)
      row_gain <= copy_data;

    assign gain_rows[row] = row_gain;
  end

  // gain read, one row per color
  logic [2:0][9:0] table_gain;

  for (genvar c = 0; c < 3; c++) begin : g_read
    assign table_gain[c] = gain_rows[s1_pixel[10*c+2 +: 8]][10*c +: 10];
  end

  // blend weight
  logic [9:0]  own_weight;
  logic [9:0]  near_weight;
  logic [13:0] weight;

  assign own_weight = horizontal(class_weight[s1_class[0]], class_weight[s1_class[1]], s1_column_step);
  assign near_weight = horizontal(class_weight[s1_class[2]], class_weight[s1_class[3]], s1_column_step);
  assign weight = vertical(own_weight, near_weight, {s1_row_step, 1'b1});

  // stage 2: table gains and weight
  logic [29:0]     s2_pixel;
  logic [2:0][9:0] s2_table_gain;
  logic [13:0]     s2_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_pixel <= '0;
      s2_table_gain <= '0;
      s2_weight <= '0;
    end else begin
      s2_pixel <= s1_pixel;
      s2_table_gain <= table_gain;
      s2_weight <= weight;
    end
  end

  // stage 3: blended gains
  logic [29:0]     s3_pixel;
  logic [2:0][9:0] s3_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_pixel <= '0;
      s3_gain <= '0;
    end else begin
      s3_pixel <= s2_pixel;
      for (int c = 0; c < 3; c++)
        s3_gain[c] <= blend_gain(s2_table_gain[c], s2_weight);
    end
  end

  // stage 4: scaled pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pixel <= '0;
    end else begin
      for (int c = 0; c < 3; c++)
        out_pixel[10*c +: 10] <= apply_gain(s3_pixel[10*c +: 10], s3_gain[c]);
    end
  end

  // framing
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] sol_pipe;
  logic [LATENCY-1:0] sof_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sol_pipe <= '0;
      sof_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      sol_pipe <= {sol_pipe[LATENCY-2:0], in_valid && in_sol};
      sof_pipe <= {sof_pipe[LATENCY-2:0], in_valid && in_sof};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_sol = sol_pipe[LATENCY-1];
  assign out_sof = sof_pipe[LATENCY-1];

  // the line's rate map is loaded at its first pixel and read with out_sol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_rate <= '0;
    else if (in_valid && in_sol)
      out_rate <= in_cls_own;
  end

  lane_column: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> 32'(in_x) % LANES == LANE);

endmodule
