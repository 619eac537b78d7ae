module decomp_tb;
  import prc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_block = '0;
  logic [1:0]  in_pix = '0;
  logic        out_valid;
  logic [29:0] out_pixel;

  prc_decomp dut (.*);

  always #4 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int clamped_low = 0;
  int clamped_high = 0;
  int sent = 0;
  int dropped = 0;
  logic [29:0] expected [$];
  logic [DECOMP_LATENCY-1:0] valid_history = '0;

  // reference decoder, written from the block format
  function automatic logic [29:0] decode(input logic [39:0] block, input int pix, inout int low, inout int high);
    int shift;
    int code;
    int delta;
    int base;
    int value;
    logic [29:0] pixel;
    shift = block[39:38];
    code = (block >> (15 - 5 * pix)) & 31;
    delta = (code >= 16 ? code - 32 : code) * (2 ** shift);
    for (int c = 0; c < 3; c++) begin
      base = (block >> (32 - 6 * c)) & 63;
      value = base * 16 + base / 4 + delta;
      if (value < 0) begin
        value = 0;
        low++;
      end
      if (value > 1023) begin
        value = 1023;
        high++;
      end
      pixel[29 - 10 * c -: 10] = 10'(value);
    end
    return pixel;
  endfunction

  task automatic send(input logic [39:0] block, input int pix);
    int gap;
    gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
    repeat (gap) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_block = {$urandom, $urandom};
      in_pix = 2'($urandom);
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_block = block;
    in_pix = 2'(pix);
    expected.push_back(decode(block, pix, clamped_low, clamped_high));
    sent++;
  endtask

  // exact latency and data at every edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== valid_history[DECOMP_LATENCY-1]) begin
        errors++;
        $display("latency: out_valid %b, expected %b at %0t", out_valid, valid_history[DECOMP_LATENCY-1], $time);
      end
      if (out_valid === 1'b1) begin
        if (expected.size() == 0) begin
          errors++;
          $display("unexpected pixel at %0t", $time);
        end else begin
          logic [29:0] want;
          want = expected.pop_front();
          checked++;
          if (out_pixel !== want) begin
            errors++;
            if (errors < 20)
              $display("pixel %h, expected %h at %0t", out_pixel, want, $time);
          end
        end
      end
      valid_history <= {valid_history[DECOMP_LATENCY-2:0], in_valid};
    end else begin
      valid_history <= '0;
    end
  end

  initial begin
    logic [39:0] block;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every pixel position, shift, delta and base, bases swept on all colors
    for (int pix = 0; pix < 4; pix++)
      for (int shift = 0; shift < 4; shift++)
        for (int code = 0; code < 32; code++)
          for (int base = 0; base < 64; base++) begin
            block = {$urandom, $urandom};
            block[39:38] = 2'(shift);
            block[37:32] = 6'(base);
            block[31:26] = 6'(63 - base);
            block[25:20] = 6'(base ^ 6'h2a);
            block[19 - 5 * pix -: 5] = 5'(code);
            send(block, pix);
          end

    // random blocks
    for (int n = 0; n < 20000; n++)
      send({$urandom, $urandom}, $urandom_range(0, 3));

    // reset in mid-traffic, then a block in the first cycle after it
    @(negedge clk);
    in_valid = 1'b0;
    send({$urandom, $urandom}, 1);
    #1;
    rst_n = 1'b0;
    dropped = expected.size();
    expected.delete();
    #2;
    if (out_valid !== 1'b0) begin
      errors++;
      $display("out_valid %b in reset", out_valid);
    end
    @(negedge clk);
    in_valid = 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      errors++;
      $display("out_valid %b in reset", out_valid);
    end
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_block = 40'h3f_ffff_8421;
    in_pix = 2'd2;
    expected.push_back(decode(in_block, 2, clamped_low, clamped_high));
    sent++;
    @(negedge clk);
    in_valid = 1'b0;

    repeat (DECOMP_LATENCY + 2) @(negedge clk);
    if (expected.size() != 0 || checked != sent - dropped || dropped < 2) begin
      errors++;
      $display("checked %0d of %0d pixels, %0d dropped in reset, %0d left", checked, sent, dropped, expected.size());
    end
    if (clamped_low == 0 || clamped_high == 0) begin
      errors++;
      $display("clamping not reached");
    end
    $display("decomp: %0d pixels, %0d colors clamped at 0, %0d at 1023, %0d errors", checked, clamped_low, clamped_high, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
