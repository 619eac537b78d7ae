module prc_region_tracker
  import prc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_set,
  input  logic [8:0]  in_row,
  input  logic        in_row_last,
  input  logic [2:0]  in_line,
  input  logic [3:0]  in_col,
  input  logic        in_tile_last,
  input  logic        in_line_first,
  input  logic        sig_match,

  input  logic [7:0]  cfg_age_t1,
  input  logic [7:0]  cfg_age_t2,
  input  logic [7:0]  cfg_age_t3,

  output logic        sweep_busy,
  output logic [1:0]  row_ready,
  input  logic        arm,
  input  logic        arm_set,
  output logic [17:0] drain_cls_own,
  output logic [17:0] drain_cls_above,
  output logic [17:0] drain_cls_below,

  input  logic        trk_rd_valid,
  input  logic [11:0] trk_rd_addr,
  output logic        trk_rd_done,
  output logic [10:0] trk_rd_data
);

  localparam int SLOT_BITS = 21;

  // age thresholds, taken at each input frame start
  logic [7:0] age_t1;
  logic [7:0] age_t2;
  logic [7:0] age_t3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_t1 <= DEFAULT_T1;
      age_t2 <= DEFAULT_T2;
      age_t3 <= DEFAULT_T3;
    end else if (in_valid & in_sof) begin
      age_t1 <= cfg_age_t1;
      age_t2 <= cfg_age_t2;
      age_t3 <= cfg_age_t3;
    end
  end

  // filling row
  logic       tile_done;
  logic       row_begin;
  logic [9:0] row_word;

  assign tile_done = in_valid & in_tile_last & (in_line == 3'(TILE_LINES - 1));
  assign row_begin = in_valid & in_line_first & (in_line == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_word <= '0;
    end else if (row_begin) begin
      row_word <= {in_row, 1'b0} + 10'(in_row);
    end
  end

  // decision
  logic        decide_valid;
  logic [3:0]  decide_col;
  logic        decide_set;
  logic [8:0][10:0] old_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_col <= '0;
      decide_set <= 1'b0;
    end else begin
      decide_valid <= tile_done;
      if (tile_done) begin
        decide_col <= in_col;
        decide_set <= in_set;
      end
    end
  end

  logic [10:0] old;
  logic        changed;
  logic [7:0]  age_next;
  logic [7:0]  threshold;
  logic        promote;
  logic [1:0]  class_next;
  logic [10:0] entry_next;
  logic [1:0]  word_offset;
  logic [1:0]  slot;

  assign old = old_entry[decide_col];
  assign changed = !old[10] | !sig_match;
  assign age_next = (old[9:2] == 8'hFF) ? 8'hFF : old[9:2] + 8'd1;
  assign threshold = (old[1:0] == 2'd0) ? age_t1 : (old[1:0] == 2'd1) ? age_t2 : age_t3;
  assign promote = (old[1:0] != 2'd3) & (age_next >= threshold);
  assign class_next = changed ? 2'd0 : old[1:0] + 2'(promote);
  assign entry_next = changed ? {1'b1, 8'd0, 2'd0} : {1'b1, age_next, class_next};

  always_comb begin
    case (decide_col)
      4'd0, 4'd1, 4'd2: word_offset = 2'd0;
      4'd3, 4'd4, 4'd5: word_offset = 2'd1;
      default:          word_offset = 2'd2;
    endcase
    case (decide_col)
      4'd0, 4'd3, 4'd6: slot = 2'd0;
      4'd1, 4'd4, 4'd7: slot = 2'd1;
      default:          slot = 2'd2;
    endcase
  end

  logic        entry_valid;
  logic [10:0] entry;
  logic [9:0]  entry_word;
  logic [1:0]  entry_slot;
  logic [1:0][17:0] decided;
  logic [1:0]  decided_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry <= '0;
      entry_word <= '0;
      entry_slot <= '0;
      decided <= '0;
    end else begin
      entry_valid <= decide_valid;
      if (decide_valid) begin
        entry <= entry_next;
        entry_word <= row_word + 10'(word_offset);
        entry_slot <= slot;
        for (int set = 0; set < 2; set++) begin
          for (int col = 0; col < TILE_COLS; col++) begin
            if (decide_set == 1'(set) && decide_col == 4'(col)) begin
              decided[set][2*col +: 2] <= class_next;
            end
          end
        end
      end
    end
  end

  // class rows for the draining row
  logic [1:0][17:0] below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_row <= '0;
      drain_cls_own <= '0;
      drain_cls_above <= '0;
      drain_cls_below <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (decide_valid && (decide_set == 1'(s)) && (decide_col == 4'(TILE_COLS - 1))) begin
          decided_row[s] <= 1'b1;
        end else if ((arm && (arm_set == 1'(s))) || (row_begin && (in_set == 1'(s)))) begin
          decided_row[s] <= 1'b0;
        end
      end
      if (arm) begin
        drain_cls_own <= decided[arm_set];
        drain_cls_above <= drain_cls_own;
        drain_cls_below <= below[arm_set];
      end
    end
  end

  assign row_ready = decided_row;

  // sweep after a core reset
  logic [8:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 9'd1;
      sweep_busy <= sweep_addr != 9'd511;
    end
  end

  // row reads: the row's own entries, then the row below as stored before this frame decides it
  // reads wait for every decision in flight, so a short frame never reads an entry before it is written
  logic       read_pending;
  logic [2:0] read_index;
  logic       read_set;
  logic       read_last_row;
  logic [9:0] read_word;
  logic       read_issue;
  logic       decision_in_flight;
  logic       write_request;

  assign decision_in_flight = tile_done | decide_valid | entry_valid;
  assign write_request = sweep_busy | entry_valid;
  assign read_issue = read_pending & !decision_in_flight & !sweep_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_index <= '0;
      read_set <= 1'b0;
      read_last_row <= 1'b0;
      read_word <= '0;
    end else if (row_begin) begin
      read_pending <= 1'b1;
      read_index <= '0;
      read_set <= in_set;
      read_last_row <= in_row_last;
      read_word <= {in_row, 1'b0} + 10'(in_row);
    end else if (read_issue) begin
      read_index <= read_index + 3'd1;
      read_word <= read_word + 10'd1;
      read_pending <= (read_index != 3'd5) & !((read_index == 3'd2) & read_last_row);
    end
  end

  // register read from the ring
  // the tile index is divided by three as (t * 2731) >> 13, exact for every 12-bit t
  logic        ring_busy;
  logic        ring_issued;
  logic        ring_rest;
  logic [9:0]  ring_word;
  logic [1:0]  ring_slot;
  logic        ring_outside;
  logic        ring_issue;
  logic [25:0] ring_product;
  logic [11:0] ring_quotient;

  assign ring_product = 26'(trk_rd_addr) * 26'd2731;
  assign ring_quotient = 12'(ring_product >> 13);
  assign ring_issue = ring_busy & !ring_issued & !write_request & !read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_issued <= 1'b0;
      ring_rest <= 1'b0;
      ring_word <= '0;
      ring_slot <= '0;
      ring_outside <= 1'b0;
    end else begin
      ring_rest <= trk_rd_done;
      if (trk_rd_valid && !ring_busy && !ring_rest) begin
        ring_busy <= 1'b1;
        ring_issued <= 1'b0;
        ring_word <= ring_quotient[9:0];
        ring_slot <= 2'(trk_rd_addr - 12'(ring_quotient * 12'd3));
        ring_outside <= trk_rd_addr >= 12'(TILES);
      end else if (ring_issue) begin
        ring_issued <= 1'b1;
      end else if (trk_rd_done) begin
        ring_busy <= 1'b0;
      end
    end
  end

  // port registers at the memory stack
  logic [1:0]  port_enable;
  logic        port_write;
  logic [8:0]  port_addr;
  logic [10:0] port_entry;
  logic [1:0]  port_slot;
  logic        port_all;
  logic [9:0]  port_word;

  logic [2:0]  return_valid;
  logic [2:0]  return_ring;
  logic [2:0]  return_index [3];
  logic [2:0]  return_set;
  logic [2:0]  return_macro;

  always_comb begin
    if (sweep_busy) begin
      port_word = {1'b0, sweep_addr};
    end else if (entry_valid) begin
      port_word = entry_word;
    end else if (read_issue) begin
      port_word = read_word;
    end else begin
      port_word = ring_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
      port_addr <= '0;
      port_entry <= '0;
      port_slot <= '0;
      port_all <= 1'b0;
      return_valid <= '0;
      return_ring <= '0;
      for (int i = 0; i < 3; i++) begin
        return_index[i] <= '0;
      end
      return_set <= '0;
      return_macro <= '0;
    end else begin
      if (sweep_busy) begin
        port_enable <= 2'b11;
      end else if (write_request | read_issue | ring_issue) begin
        port_enable <= port_word[9] ? 2'b10 : 2'b01;
      end else begin
        port_enable <= 2'b00;
      end
      port_write <= write_request;
      port_addr <= port_word[8:0];
      port_entry <= sweep_busy ? 11'd0 : entry;
      port_slot <= entry_slot;
      port_all <= sweep_busy;

      return_valid <= {return_valid[1:0], read_issue};
      return_ring <= {return_ring[1:0], ring_issue};
      return_index[0] <= read_index;
      for (int i = 1; i < 3; i++) begin
        return_index[i] <= return_index[i-1];
      end
      return_set <= {return_set[1:0], read_set};
      return_macro <= {return_macro[1:0], port_word[9]};
    end
  end

  logic [63:0] port_wdata;
  logic [63:0] port_mask;
  logic [1:0][63:0] mem_rdata;
  logic [63:0] read_data;

  always_comb begin
    port_wdata = '0;
    port_mask = '0;
    for (int s = 0; s < 3; s++) begin
      port_wdata[SLOT_BITS*s +: ENTRY_BITS] = port_entry;
      port_mask[SLOT_BITS*s +: ENTRY_BITS] = {ENTRY_BITS{port_all | (port_slot == 2'(s))}};
    end
  end

  prc_sram_512x64 u_trk_ram0 (.clk(clk), .enable(port_enable[0]), .write(port_write), .addr(port_addr), .wdata(port_wdata), .mask(port_mask), .rdata(mem_rdata[0]));
  prc_sram_512x64 u_trk_ram1 (.clk(clk), .enable(port_enable[1]), .write(port_write), .addr(port_addr), .wdata(port_wdata), .mask(port_mask), .rdata(mem_rdata[1]));

  assign read_data = mem_rdata[return_macro[2]];

  // returned row words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_entry <= '0;
      below <= '0;
    end else if (return_valid[2]) begin
      for (int s = 0; s < 3; s++) begin
        for (int w = 0; w < 3; w++) begin
          if (return_index[2] == 3'(w)) begin
            old_entry[3*w + s] <= read_data[SLOT_BITS*s +: ENTRY_BITS];
          end
          for (int set = 0; set < 2; set++) begin
            if (return_index[2] == 3'(w + 3) && return_set[2] == 1'(set)) begin
              below[set][2*(3*w + s) +: 2] <= read_data[SLOT_BITS*s +: 2];
            end
          end
        end
      end
    end
  end

  // ring read result
  assign trk_rd_done = return_ring[2];
  assign trk_rd_data = ring_outside ? 11'd0 : read_data[SLOT_BITS*ring_slot +: ENTRY_BITS];

  // decision latency
  logic decision_write;

  assign decision_write = port_write & (port_enable != 2'b00) & !port_all;

  // tile_done is one cycle after the pins, so a write at most six cycles after it leaves the entry
  // readable at most eight cycles after the tile's last word at the pins. A reset inside the window
  // clears the pipeline, and the release edges of the reset synchronizer sample rst_n low, so a
  // window that holds a reset is not judged.
  decision_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    $past(tile_done, 6) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6)
    |-> (decision_write || $past(decision_write, 1) || $past(decision_write, 2) || $past(decision_write, 3) || $past(decision_write, 4) || $past(decision_write, 5)));

  // row reads finish long before the row's first decision
  assert property (@(posedge clk) disable iff (!rst_n) decide_valid |-> !read_pending);

endmodule
