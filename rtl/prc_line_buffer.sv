module prc_line_buffer
  import prc_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  input  logic [39:0]                   in_data,
  input  logic                          in_abort,
  input  logic                          in_set,
  input  logic                          in_row_first,
  input  logic                          in_row_last,
  input  logic [2:0]                    in_line,
  input  logic                          in_line_first,
  input  logic                          in_line_last,
  output logic [1:0]                    set_free,

  input  logic [1:0]                    row_ready,
  output logic                          arm,
  output logic                          arm_set,

  input  logic                          lanes_idle,
  output logic                          copy_start,
  input  logic                          copy_done,

  input  logic                          drain_ready,
  output logic                          drain_valid,
  output logic [LANE_COUNT-1:0][39:0]   drain_block,
  output logic [LANE_COUNT-1:0][1:0]    drain_pix,
  output logic [10:0]                   drain_x,
  output logic [2:0]                    drain_yi,
  output logic                          drain_sol,
  output logic                          drain_sof,
  output logic                          drain_row_first,
  output logic                          drain_row_last
);

  localparam int SET_ENTRIES = TILE_LINES * LINE_ENTRIES;
  localparam int ENTRY_DEPTH = 5;
  localparam int WORD_DEPTH = 4;
  localparam int LINE_PIXELS = 4 * LINE_WORDS;

  // set state
  logic [1:0] busy;
  logic [1:0] full;
  logic [1:0] avail;
  logic [1:0] set_first;
  logic [1:0] set_last;

  logic row_begin;
  logic row_end;

  assign row_begin = in_valid & in_line_first & (in_line == 3'd0);
  assign row_end = in_valid & in_line_last & (in_line == 3'(TILE_LINES - 1));
  assign set_free = ~busy;

  // write gearbox
  logic [63:0]  gear;
  logic [2:0]   gear_fill;
  logic [63:0]  gear_base;
  logic [2:0]   fill_base;
  logic [103:0] merged;
  logic         entry_done;

  assign gear_base = in_line_first ? 64'd0 : gear;
  assign fill_base = in_line_first ? 3'd0 : gear_fill;
  assign merged = {40'd0, gear_base} | ({64'd0, in_data} << {fill_base, 3'd0});
  assign entry_done = in_valid & ((fill_base >= 3'd3) | in_line_last);

  logic        write_valid;
  logic        write_set;
  logic [10:0] write_entry;
  logic [63:0] write_data;
  logic [10:0] fill_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gear <= '0;
      gear_fill <= '0;
      fill_entry <= '0;
      write_valid <= 1'b0;
      write_set <= 1'b0;
      write_entry <= '0;
      write_data <= '0;
    end else begin
      write_valid <= entry_done;

      if (in_valid) begin
        if (in_line_last) begin
          gear <= '0;
          gear_fill <= '0;
        end else if (fill_base >= 3'd3) begin
          gear <= {24'd0, merged[103:64]};
          gear_fill <= fill_base - 3'd3;
        end else begin
          gear <= merged[63:0];
          gear_fill <= fill_base + 3'd5;
        end
      end

      if (row_begin) begin
        fill_entry <= '0;
      end else if (entry_done) begin
        write_set <= in_set;
        write_entry <= fill_entry;
        write_data <= merged[63:0];
        fill_entry <= fill_entry + 11'd1;
      end
    end
  end

  // read address generator
  logic        read_active;
  logic        read_set;
  logic [10:0] read_entry;
  logic [7:0]  read_line_entry;
  logic        read_issue;
  logic        read_last;

  logic [1:0]  flight_valid;
  logic [1:0]  flight_macro [2];
  logic [1:0]  flight_set;
  logic [1:0]  flight_line_last;

  logic [$clog2(ENTRY_DEPTH+1)-1:0] entry_count;
  logic [2:0]  entry_credit;

  assign entry_credit = 3'(entry_count) + 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign read_issue = read_active & (entry_credit < 3'(ENTRY_DEPTH));
  assign read_last = read_entry == 11'(SET_ENTRIES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_set <= 1'b0;
      read_entry <= '0;
      read_line_entry <= '0;
      flight_valid <= '0;
      flight_set <= '0;
      flight_line_last <= '0;
      flight_macro[0] <= '0;
      flight_macro[1] <= '0;
    end else begin
      if (!read_active && full[read_set]) begin
        read_active <= 1'b1;
        read_entry <= '0;
        read_line_entry <= '0;
      end else if (read_issue) begin
        read_entry <= read_entry + 11'd1;
        read_line_entry <= (read_line_entry == 8'(LINE_ENTRIES - 1)) ? 8'd0 : read_line_entry + 8'd1;
        if (read_last) begin
          read_active <= 1'b0;
          read_set <= !read_set;
        end
      end

      flight_valid <= {flight_valid[0], read_issue};
      flight_set <= {flight_set[0], read_set};
      flight_line_last <= {flight_line_last[0], read_line_entry == 8'(LINE_ENTRIES - 1)};
      flight_macro[0] <= read_entry[10:9];
      flight_macro[1] <= flight_macro[0];
    end
  end

  // memories
  logic [1:0][2:0]        mem_enable;
  logic [1:0][2:0]        mem_write;
  logic [1:0][2:0][8:0]   mem_addr;
  logic [1:0][2:0][63:0]  mem_rdata;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 3; k++) begin
        mem_write[s][k] = write_valid & (write_set == 1'(s)) & (write_entry[10:9] == 2'(k));
        mem_enable[s][k] = mem_write[s][k] | (read_issue & (read_set == 1'(s)) & (read_entry[10:9] == 2'(k)));
        mem_addr[s][k] = mem_write[s][k] ? write_entry[8:0] : read_entry[8:0];
      end
    end
  end

  prc_sram_512x64 u_set0_ram0 (.clk(clk), .enable(mem_enable[0][0]), .write(mem_write[0][0]), .addr(mem_addr[0][0]), .wdata(write_data), .mask('1), .rdata(mem_rdata[0][0]));
  prc_sram_512x64 u_set0_ram1 (.clk(clk), .enable(mem_enable[0][1]), .write(mem_write[0][1]), .addr(mem_addr[0][1]), .wdata(write_data), .mask('1), .rdata(mem_rdata[0][1]));
  prc_sram_512x64 u_set0_ram2 (.clk(clk), .enable(mem_enable[0][2]), .write(mem_write[0][2]), .addr(mem_addr[0][2]), .wdata(write_data), .mask('1), .rdata(mem_rdata[0][2]));
  prc_sram_512x64 u_set1_ram0 (.clk(clk), .enable(mem_enable[1][0]), .write(mem_write[1][0]), .addr(mem_addr[1][0]), .wdata(write_data), .mask('1), .rdata(mem_rdata[1][0]));
  prc_sram_512x64 u_set1_ram1 (.clk(clk), .enable(mem_enable[1][1]), .write(mem_write[1][1]), .addr(mem_addr[1][1]), .wdata(write_data), .mask('1), .rdata(mem_rdata[1][1]));
  prc_sram_512x64 u_set1_ram2 (.clk(clk), .enable(mem_enable[1][2]), .write(mem_write[1][2]), .addr(mem_addr[1][2]), .wdata(write_data), .mask('1), .rdata(mem_rdata[1][2]));

  // entry queue
  logic [64:0] entry_head;
  logic [64:0] entry_second;
  logic        entry_pop;
  logic [64:0] entry_in;

  assign entry_in = {flight_line_last[1], mem_rdata[flight_set[1]][flight_macro[1]]};

  prc_lb_fifo #(.WIDTH(65), .DEPTH(ENTRY_DEPTH)) u_entry_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (flight_valid[1]),
    .push_data (entry_in),
    .pop       (entry_pop),
    .head      (entry_head),
    .second    (entry_second),
    .count     (entry_count)
  );

  // read gearbox
  logic [2:0]   unpack_offset;
  logic         head_line_last;
  logic         unpack_spans;
  logic         unpack_ready;
  logic         unpack_push;
  logic [127:0] window;
  logic [39:0]  unpack_word;

  logic         word_pop;
  logic [$clog2(WORD_DEPTH+1)-1:0] word_count;
  logic [39:0]  word_head;
  logic [39:0]  word_second;

  assign head_line_last = entry_head[64];
  assign unpack_spans = unpack_offset > 3'd3;
  assign unpack_ready = (entry_count >= (unpack_spans ? 2 : 1));
  assign unpack_push = unpack_ready & ((32'(word_count) < WORD_DEPTH) | word_pop);
  assign window = {entry_second[63:0], entry_head[63:0]};
  assign unpack_word = 40'(window >> {unpack_offset, 3'd0});
  assign entry_pop = unpack_push & ((unpack_offset >= 3'd3) | head_line_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_offset <= '0;
    end else if (unpack_push) begin
      if (head_line_last) begin
        unpack_offset <= '0;
      end else if (unpack_offset >= 3'd3) begin
        unpack_offset <= unpack_offset - 3'd3;
      end else begin
        unpack_offset <= unpack_offset + 3'd5;
      end
    end
  end

  prc_lb_fifo #(.WIDTH(40), .DEPTH(WORD_DEPTH)) u_word_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (unpack_push),
    .push_data (unpack_word),
    .pop       (word_pop),
    .head      (word_head),
    .second    (word_second),
    .count     (word_count)
  );

  // lane distribution
  logic       drain_set;
  logic       armed;
  logic [1:0] pixel_offset;
  logic       group_spans;
  logic       group_ready;
  logic       line_done;
  logic       row_done;
  logic [2:0] offset_sum;

  assign offset_sum = 3'(pixel_offset) + 3'(LANE_COUNT);
  assign group_spans = offset_sum > 3'd4;
  assign group_ready = word_count >= (group_spans ? 2 : 1);
  assign drain_valid = armed & group_ready & drain_ready;
  assign word_pop = drain_valid & (offset_sum >= 3'd4);
  assign line_done = drain_x == 11'(LINE_PIXELS - LANE_COUNT);
  assign row_done = drain_valid & line_done & (drain_yi == 3'(TILE_LINES - 1));
  assign drain_sol = drain_x == 11'd0;
  assign drain_sof = drain_sol & (drain_yi == 3'd0) & drain_row_first;

  always_comb begin
    for (int k = 0; k < LANE_COUNT; k++) begin
      drain_block[k] = ((32'(pixel_offset) + k) < 4) ? word_head : word_second;
      drain_pix[k] = 2'(32'(pixel_offset) + k);
    end
  end

  // row arming and the frame-gap table copy
  // the next row is armed in the cycle of the last group of a row, so rows follow without a gap
  logic copy_ok;
  logic copy_busy;
  logic arm_ok;
  logic arm_target;

  assign arm_target = armed ? !drain_set : drain_set;
  assign arm_ok = (!armed | row_done) & avail[arm_target] & row_ready[arm_target] & (!set_first[arm_target] | copy_ok);
  assign arm = arm_ok;
  assign arm_set = arm_target;
  assign copy_start = !armed & !copy_ok & !copy_busy & busy[drain_set] & set_first[drain_set] & lanes_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_set <= 1'b0;
      armed <= 1'b0;
      pixel_offset <= '0;
      drain_x <= '0;
      drain_yi <= '0;
      drain_row_first <= 1'b0;
      drain_row_last <= 1'b0;
      copy_ok <= 1'b0;
      copy_busy <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_busy <= 1'b1;
      end else if (copy_done) begin
        copy_busy <= 1'b0;
      end

      if (copy_done) begin
        copy_ok <= 1'b1;
      end else if (arm_ok & set_first[arm_target]) begin
        copy_ok <= 1'b0;
      end

      if (arm_ok) begin
        armed <= 1'b1;
        drain_set <= arm_target;
        drain_row_first <= set_first[arm_target];
        drain_row_last <= set_last[arm_target];
        drain_x <= '0;
        drain_yi <= '0;
        pixel_offset <= '0;
      end else if (drain_valid) begin
        pixel_offset <= 2'(offset_sum);
        if (line_done) begin
          drain_x <= '0;
          drain_yi <= drain_yi + 3'd1;
        end else begin
          drain_x <= drain_x + 11'(LANE_COUNT);
        end
        if (row_done) begin
          armed <= 1'b0;
          drain_set <= !drain_set;
        end
      end
    end
  end

  // set flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      full <= '0;
      avail <= '0;
      set_first <= '0;
      set_last <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (row_begin && (in_set == 1'(s))) begin
          busy[s] <= 1'b1;
          set_first[s] <= in_row_first;
          set_last[s] <= in_row_last;
        end else if ((in_abort && (in_set == 1'(s))) || (read_issue && read_last && (read_set == 1'(s)))) begin
          busy[s] <= 1'b0;
        end

        if (row_end && (in_set == 1'(s))) begin
          full[s] <= 1'b1;
          avail[s] <= 1'b1;
        end else begin
          if (!read_active && (read_set == 1'(s))) begin
            full[s] <= 1'b0;
          end
          if (arm_ok && (arm_target == 1'(s))) begin
            avail[s] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
