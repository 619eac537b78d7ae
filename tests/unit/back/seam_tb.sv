module seam_tb;
  import prc_pkg::*;

  localparam int LATENCY = 4;
  localparam int GROUPS = 1080 / LANES;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   in_valid = 1'b0;
  logic [LANES-1:0][29:0] in_pixel = '0;
  logic [10:0]            group_x = '0;
  logic [2:0]             in_yi = '0;
  logic                   in_sol = 1'b0;
  logic                   in_sof = 1'b0;
  logic                   in_row_first = 1'b0;
  logic                   in_row_last = 1'b0;
  logic [17:0]            in_cls_own = '0;
  logic [17:0]            in_cls_above = '0;
  logic [17:0]            in_cls_below = '0;
  logic [3:0][4:0]        cfg_class_w = '0;
  logic [3:0][4:0]        next_class_w = '0;
  logic                   copy_valid = 1'b0;
  logic [7:0]             copy_row = '0;
  logic [29:0]            copy_data = '0;

  logic [LANES-1:0]        out_valid;
  logic [LANES-1:0][29:0]  out_pixel;
  logic [LANES-1:0]        out_sol;
  logic [LANES-1:0]        out_sof;
  logic [LANES-1:0][17:0]  out_rate;
  logic [LANES-1:0]        weight_valid;
  logic [LANES-1:0][13:0]  weight;
  logic [29:0]             lane_rows [LANES][256];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    prc_seam #(.LANE(k)) dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid),
      .in_pixel     (in_pixel[k]),
      .in_x         (group_x + 11'(k)),
      .in_yi        (in_yi),
      .in_sol       (in_sol),
      .in_sof       (in_sof),
      .in_row_first (in_row_first),
      .in_row_last  (in_row_last),
      .in_cls_own   (in_cls_own),
      .in_cls_above (in_cls_above),
      .in_cls_below (in_cls_below),
      .cfg_class_w  (cfg_class_w),
      .copy_valid   (copy_valid),
      .copy_row     (copy_row),
      .copy_data    (copy_data),
      .out_valid    (out_valid[k]),
      .out_pixel    (out_pixel[k]),
      .out_sol      (out_sol[k]),
      .out_sof      (out_sof[k]),
      .out_rate     (out_rate[k])
    );

    // the blend weight is checked where it is registered
    assign weight_valid[k] = dut.valid_pipe[1];
    assign weight[k] = dut.s2_weight;
    assign lane_rows[k] = dut.gain_rows;
  end

  always #4 clk = ~clk;

  typedef struct {
    logic [29:0] pixel;
    logic        sol;
    logic        sof;
    logic [17:0] rate;
  } result_t;

  result_t     expected [4][$];
  int          expected_weight [4][$];
  logic [29:0] gain_table [256];
  int          class_weight [4];
  int          errors = 0;
  int          pixels_checked = 0;
  int          weights_checked = 0;
  int          clamped = 0;
  int          case_count [string];

  // reference arithmetic, written from the seam compensation formulas
  function automatic int horizontal(input int x, input logic [17:0] row);
    int tc;
    int xi;
    int d;
    tc = x / 120;
    xi = x % 120;
    d = 119 - xi;
    if (xi < 8 && tc > 0)
      return class_weight[row[2*tc +: 2]] * (2 * xi + 17) + class_weight[row[2*(tc-1) +: 2]] * (15 - 2 * xi);
    if (xi > 111 && tc < 8)
      return class_weight[row[2*tc +: 2]] * (2 * d + 17) + class_weight[row[2*(tc+1) +: 2]] * (15 - 2 * d);
    return 32 * class_weight[row[2*tc +: 2]];
  endfunction

  function automatic int blend_weight(input int x, input int yi, input logic first, input logic last,
                                      input logic [17:0] own, input logic [17:0] above, input logic [17:0] below);
    int e;
    e = 7 - yi;
    if (yi < 4 && !first)
      return horizontal(x, own) * (2 * yi + 9) + horizontal(x, above) * (7 - 2 * yi);
    if (yi >= 4 && !last)
      return horizontal(x, own) * (2 * e + 9) + horizontal(x, below) * (7 - 2 * e);
    return 16 * horizontal(x, own);
  endfunction

  function automatic logic [29:0] compensate(input logic [29:0] pixel, input int w);
    logic [29:0] result;
    for (int c = 0; c < 3; c++) begin
      int  v;
      int  g;
      int  gain;
      real scaled;
      v = pixel[10*c +: 10];
      g = gain_table[v / 4][10*c +: 10];
      gain = 512 + int'($floor((real'(g - 512) * real'(w) + 4096.0) / 8192.0));
      scaled = $floor((real'(v) * real'(gain) + 256.0) / 512.0);
      if (scaled > 1023.0)
        clamped++;
      result[10*c +: 10] = scaled > 1023.0 ? 10'd1023 : 10'(int'(scaled));
    end
    return result;
  endfunction

  function automatic string seam_case(input int x, input int yi, input logic first, input logic last);
    string column;
    string row;
    column = (x % 120 < 8 && x >= 120) ? "left" : (x % 120 > 111 && x < 960) ? "right" : "inner";
    row = (yi < 4) ? (first ? "top" : "above") : (last ? "bottom" : "below");
    return {column, "-", row};
  endfunction

  // rows are written from gain_table, in the given order and with random gaps
  task automatic copy_rows(input int rows [$]);
    foreach (rows[n]) begin
      @(negedge clk);
      while ($urandom_range(0, 4) == 0) begin
        copy_valid = 1'b0;
        copy_row = 8'($urandom);
        copy_data = 30'($urandom);
        @(negedge clk);
      end
      copy_valid = 1'b1;
      copy_row = 8'(rows[n]);
      copy_data = gain_table[rows[n]];
    end
    @(negedge clk);
    copy_valid = 1'b0;
    copy_row = 8'($urandom);
    copy_data = 30'($urandom);
    @(negedge clk);
  endtask

  task automatic check_table();
    for (int r = 0; r < 256; r++)
      for (int k = 0; k < LANES; k++)
        if (lane_rows[k][r] !== gain_table[r]) begin
          errors++;
          if (errors < 20)
            $display("lane %0d row %0d holds %h, expected %h", k, r, lane_rows[k][r], gain_table[r]);
        end
  endtask

  // one group of LANES pixels, with the reference result queued per lane
  task automatic send(input int group, input int yi, input logic sol, input logic sof,
                      input logic first, input logic last,
                      input logic [17:0] own, input logic [17:0] above, input logic [17:0] below);
    @(negedge clk);
    while ($urandom_range(0, 7) == 0) begin
      in_valid = 1'b0;
      in_sol = 1'($urandom);
      in_sof = 1'($urandom);
      @(negedge clk);
    end
    in_valid = 1'b1;
    cfg_class_w = next_class_w;
    group_x = 11'(group * LANES);
    in_yi = 3'(yi);
    in_sol = sol;
    in_sof = sof;
    in_row_first = first;
    in_row_last = last;
    in_cls_own = own;
    in_cls_above = first ? 'x : above;
    in_cls_below = last ? 'x : below;
    if (sof)
      for (int c = 0; c < 4; c++)
        class_weight[c] = cfg_class_w[c] > 16 ? 16 : int'(cfg_class_w[c]);
    for (int k = 0; k < LANES; k++) begin
      int x;
      int w;
      result_t result;
      x = group * LANES + k;
      w = blend_weight(x, yi, first, last, own, above, below);
      in_pixel[k] = 30'($urandom);
      result.pixel = compensate(in_pixel[k], w);
      result.sol = sol;
      result.sof = sof;
      result.rate = own;
      expected[k].push_back(result);
      expected_weight[k].push_back(w);
      case_count[seam_case(x, yi, first, last)]++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // monitors
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (weight_valid[k]) begin
          if (expected_weight[k].size() == 0) begin
            errors++;
            $display("lane %0d: weight with nothing sent", k);
          end else begin
            int want;
            want = expected_weight[k].pop_front();
            weights_checked++;
            if (int'(weight[k]) != want) begin
              errors++;
              if (errors < 20)
                $display("lane %0d: weight %0d, expected %0d at %0t", k, weight[k], want, $time);
            end
          end
        end
        if (out_valid[k]) begin
          if (expected[k].size() == 0) begin
            errors++;
            $display("lane %0d: pixel with nothing sent", k);
          end else begin
            result_t want;
            want = expected[k].pop_front();
            pixels_checked++;
            if (out_pixel[k] !== want.pixel || out_sol[k] !== want.sol || out_sof[k] !== want.sof ||
                (want.sol && out_rate[k] !== want.rate)) begin
              errors++;
              if (errors < 20)
                $display("lane %0d: pixel %h sol %b sof %b rate %h, expected %h %b %b %h at %0t", k,
                         out_pixel[k], out_sol[k], out_sof[k], out_rate[k],
                         want.pixel, want.sol, want.sof, want.rate, $time);
            end
          end
        end
      end
    end
  end

  task automatic random_weights();
    for (int c = 0; c < 4; c++)
      next_class_w[c] = 5'($urandom);
  endtask

  initial begin
    int rows [$];
    logic [17:0] own;
    logic [17:0] above;
    logic [17:0] below;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // full copy in random order, read back from every lane
    for (int r = 0; r < 256; r++) begin
      rows.push_back(r);
      gain_table[r] = 30'($urandom);
    end
    rows.shuffle();
    copy_rows(rows);
    check_table();

    // every column and line of a tile row, at the top, middle and bottom of a frame
    for (int position = 0; position < 4; position++) begin
      logic first;
      logic last;
      first = position == 0 || position == 3;
      last = position == 2 || position == 3;
      for (int yi = 0; yi < 8; yi++) begin
        own = 18'($urandom);
        above = 18'($urandom);
        below = 18'($urandom);
        random_weights();
        for (int group = 0; group < GROUPS; group++) begin
          if (group == 5)
            random_weights();
          send(group, yi, group == 0, group == 0 && yi == 0, first, last, own, above, below);
        end
      end
    end
    idle(LATENCY + 2);

    // ties in the gain rounding: W of 4096 with odd G - 512 of both signs
    for (int r = 0; r < 256; r++)
      for (int c = 0; c < 3; c++)
        gain_table[r][10*c +: 10] = 10'(512 + ((r + 7 * c) % 32 - 16) * 2 + 1);
    rows.sort();
    copy_rows(rows);
    check_table();
    for (int c = 0; c < 4; c++)
      next_class_w[c] = 5'd8;
    for (int n = 0; n < 2000; n++)
      send($urandom_range(0, GROUPS - 1), $urandom_range(0, 7), 1'b0, n == 0, 1'b1, 1'b1, 18'($urandom), '0, '0);
    idle(LATENCY + 2);

    // clamping: full weight with the largest and the smallest gains
    for (int r = 0; r < 256; r++)
      gain_table[r] = r < 128 ? {10'd0, 10'd1023, 10'd0} : {10'd1023, 10'd0, 10'd1023};
    copy_rows(rows);
    check_table();
    for (int c = 0; c < 4; c++)
      next_class_w[c] = 5'd31;
    for (int n = 0; n < 2000; n++)
      send($urandom_range(0, GROUPS - 1), $urandom_range(0, 7), 1'b0, n == 0, 1'b1, 1'b1, 18'($urandom), '0, '0);
    idle(LATENCY + 2);

    // partial copy: rows not written keep their gains
    rows.delete();
    for (int r = 0; r < 256; r++)
      if ($urandom_range(0, 2) == 0) begin
        rows.push_back(r);
        gain_table[r] = 30'($urandom);
      end
    rows.shuffle();
    copy_rows(rows);
    check_table();

    // random groups, frames and weight changes
    for (int n = 0; n < 30000; n++) begin
      logic sol;
      logic sof;
      sol = n % 64 == 0;
      sof = sol && $urandom_range(0, 3) == 0;
      if ($urandom_range(0, 49) == 0)
        random_weights();
      send($urandom_range(0, GROUPS - 1), $urandom_range(0, 7), sol, sof, 1'($urandom), 1'($urandom),
           18'($urandom), 18'($urandom), 18'($urandom));
    end

    // reset with pixels in flight: weights return to 0 and the gains stay
    send(3, 2, 1'b1, 1'b1, 1'b0, 1'b0, 18'($urandom), 18'($urandom), 18'($urandom));
    #1;
    rst_n = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      expected[k].delete();
      expected_weight[k].delete();
    end
    for (int c = 0; c < 4; c++)
      class_weight[c] = 0;
    #1;
    if (out_valid !== '0) begin
      errors++;
      $display("out_valid %b in reset", out_valid);
    end
    idle(2);
    rst_n = 1'b1;
    check_table();
    for (int n = 0; n < 200; n++)
      send($urandom_range(0, GROUPS - 1), $urandom_range(0, 7), 1'b0, 1'b0, 1'($urandom), 1'($urandom),
           18'($urandom), 18'($urandom), 18'($urandom));
    for (int n = 0; n < 2000; n++)
      send($urandom_range(0, GROUPS - 1), $urandom_range(0, 7), 1'b0, n == 0, 1'($urandom), 1'($urandom),
           18'($urandom), 18'($urandom), 18'($urandom));
    idle(LATENCY + 2);

    for (int k = 0; k < LANES; k++)
      if (expected[k].size() != 0 || expected_weight[k].size() != 0) begin
        errors++;
        $display("lane %0d: %0d pixels not received", k, expected[k].size());
      end
    foreach (case_count[name])
      $display("%-14s %0d pixels", name, case_count[name]);
    if (clamped == 0) begin
      errors++;
      $display("no pixel clamped at 1023");
    end
    if (case_count.num() != 12) begin
      errors++;
      $display("only %0d of 12 seam cases reached", case_count.num());
    end
    $display("seam: %0d pixels and %0d weights checked on %0d lanes, %0d colors clamped, %0d errors",
             pixels_checked, weights_checked, LANES, clamped, errors);
    if (errors == 0 && pixels_checked > 100000)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
