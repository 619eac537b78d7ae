module prc_input
  import prc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_block,
  input  logic        core_on_vid,
  input  logic        core_rate_sel,
  input  logic        core_vid_lost,
  output logic        vid_hold,

  input  logic [8:0]  cfg_frame_rows,
  input  logic        sweep_busy,
  input  logic [1:0]  set_free,

  input  logic [39:0] host_data,
  input  logic        host_valid,
  input  logic        host_sof,
  output logic        host_ready,

  input  logic [39:0] rb_data,
  input  logic        rb_valid,
  input  logic        rb_sof,
  output logic        rb_ready,

  output logic        in_valid,
  output logic [39:0] in_data,
  output logic        in_sof,
  output logic        in_abort,
  output logic        in_set,
  output logic [8:0]  in_row,
  output logic        in_row_first,
  output logic        in_row_last,
  output logic [2:0]  in_line,
  output logic [3:0]  in_col,
  output logic        in_tile_first,
  output logic        in_tile_last,
  output logic        in_line_first,
  output logic        in_line_last,

  output logic        st_abandon_switch,
  output logic        st_abandon_loss,
  output logic        st_short_frame,
  output logic        st_stray_word
);

  // host guard
  // host_block clears the guard at once on a clk_vid loss, before any clk_osc edge reaches the core
  logic host_clear_n;
  logic host_ok;
  logic rb_ok;
  logic host_enable;
  logic space;

  assign host_clear_n = rst_n & !host_block;
  assign host_ok = core_on_vid & core_rate_sel & !core_vid_lost;
  assign rb_ok = !core_on_vid & (!core_rate_sel | core_vid_lost);

  // vid_hold must reach the vid leg's synchronizer before host_ready rises, so
  // that a short rate_sel pulse can never turn the leg off under an open host
  // port. It falls with host_ready, since the leg takes two more clk_vid edges
  // to follow it.
  always_ff @(posedge clk or negedge host_clear_n) begin
    if (!host_clear_n) begin
      host_enable <= 1'b0;
      host_ready <= 1'b0;
      vid_hold <= 1'b0;
    end else begin
      vid_hold <= host_ok;
      host_enable <= vid_hold;
      host_ready <= host_ok & vid_hold & host_enable & space & !sweep_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ready <= 1'b0;
    end else begin
      rb_ready <= rb_ok & space & !sweep_busy;
    end
  end

  // input register
  logic        host_fire;
  logic        rb_fire;
  logic        word_valid;
  logic [39:0] word_data;
  logic        word_sof;
  logic        word_host;

  assign host_fire = host_valid & host_ready;
  assign rb_fire = rb_valid & rb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sof <= 1'b0;
      word_host <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= host_fire | rb_fire;
      if (host_fire | rb_fire) begin
        word_sof <= host_ready ? host_sof : rb_sof;
        word_host <= host_ready;
        word_data <= host_ready ? host_data : rb_data;
      end
    end
  end

  // position of the next word of the frame
  logic       frame_active;
  logic       frame_host;
  logic [8:0] last_row;
  logic [8:0] row;
  logic [2:0] line;
  logic [3:0] col;
  logic [4:0] tile_word;
  logic       set_sel;

  logic       row_start;
  logic       start;
  logic       partial;
  logic       lost;
  logic       switched;
  logic       abandon;
  logic [8:0] rows_clamped;
  logic [8:0] start_last_row;

  assign row_start = (line == 3'd0) & (col == 4'd0) & (tile_word == 5'd0);
  assign start = word_valid & word_sof;
  assign partial = frame_active & !row_start;

  assign lost = frame_host & core_vid_lost;
  assign switched = frame_host ? !host_ok : !rb_ok;

  // a switch or loss is acted on only in a cycle without a word, so that the words taken before
  // the guard closed still belong to the frame
  assign abandon = frame_active & !word_valid & (lost | switched);

  assign rows_clamped = (cfg_frame_rows == 9'd0) ? 9'd1 : (cfg_frame_rows > 9'(MAX_ROWS)) ? 9'(MAX_ROWS) : cfg_frame_rows;
  assign start_last_row = rows_clamped - 9'd1;

  // word stream
  assign in_valid = word_valid & (word_sof | frame_active);
  assign in_data = word_data;
  assign in_sof = start;
  assign in_abort = abandon & partial;
  assign in_set = set_sel;
  assign in_row = start ? 9'd0 : row;
  assign in_row_first = start | (row == 9'd0);
  assign in_row_last = start ? (start_last_row == 9'd0) : (row == last_row);
  assign in_line = start ? 3'd0 : line;
  assign in_col = start ? 4'd0 : col;
  assign in_tile_first = start | (tile_word == 5'd0);
  assign in_tile_last = !start & (tile_word == 5'(TILE_WORDS - 1));
  assign in_line_first = start | ((col == 4'd0) & (tile_word == 5'd0));
  assign in_line_last = !start & (col == 4'(TILE_COLS - 1)) & (tile_word == 5'(TILE_WORDS - 1));

  // counters
  logic frame_end;
  logic row_end;

  assign row_end = in_valid & in_line_last & (in_line == 3'(TILE_LINES - 1));
  assign frame_end = row_end & in_row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_host <= 1'b0;
      last_row <= '0;
      row <= '0;
      line <= '0;
      col <= '0;
      tile_word <= '0;
      set_sel <= 1'b0;
    end else begin
      if (start) begin
        frame_host <= word_host;
        last_row <= start_last_row;
      end

      if (abandon) begin
        frame_active <= 1'b0;
        row <= '0;
        line <= '0;
        col <= '0;
        tile_word <= '0;
      end else if (in_valid) begin
        frame_active <= !frame_end;
        if (in_tile_last) begin
          tile_word <= '0;
          if (in_line_last) begin
            col <= '0;
            if (row_end) begin
              line <= '0;
              row <= frame_end ? 9'd0 : in_row + 9'd1;
            end else begin
              line <= in_line + 3'd1;
            end
          end else begin
            col <= in_col + 4'd1;
          end
        end else begin
          tile_word <= start ? 5'd1 : tile_word + 5'd1;
          col <= in_col;
          line <= in_line;
          row <= in_row;
        end
      end

      if (row_end) begin
        set_sel <= !set_sel;
      end
    end
  end

  // back-pressure
  // ready is registered, so it closes up to two words ahead of a row boundary whose next set is
  // still draining
  logic near_end;
  logic boundary;

  assign near_end = frame_active & (line == 3'(TILE_LINES - 1)) & (col == 4'(TILE_COLS - 1)) & (tile_word >= 5'(TILE_WORDS - 2));
  assign boundary = !frame_active | row_start;
  assign space = near_end ? set_free[!set_sel] : boundary ? set_free[set_sel] : 1'b1;

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_abandon_switch <= 1'b0;
      st_abandon_loss <= 1'b0;
      st_short_frame <= 1'b0;
      st_stray_word <= 1'b0;
    end else begin
      st_abandon_switch <= abandon & !lost;
      st_abandon_loss <= abandon & lost;
      st_short_frame <= start & frame_active;
      st_stray_word <= word_valid & !word_sof & !frame_active;
    end
  end

endmodule
