module prc_tile_crc
  import prc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic [8:0]  in_row,
  input  logic [2:0]  in_line,
  input  logic [3:0]  in_col,
  input  logic        in_tile_first,
  input  logic        in_tile_last,
  input  logic        in_line_first,

  output logic        sig_match
);

  // running crc and the partial crcs of the tile row
  // eight queue slots plus the running register hold the nine tiles of a line
  logic [31:0]      crc;
  logic [7:0][31:0] partial;
  logic [31:0]      crc_start;
  logic [31:0]      crc_next;

  assign crc_start = !in_tile_first ? crc : (in_line == 3'd0) ? 32'hFFFF_FFFF : partial[0];

  prc_crc32_step u_step (
    .crc  (crc_start),
    .data (in_data),
    .next (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
      partial <= '0;
    end else if (in_valid) begin
      crc <= crc_next;
      if (in_tile_first) begin
        partial <= {crc, partial[7:1]};
      end
    end
  end

  // final crc of a tile
  logic        tile_done;
  logic        final_valid;
  logic [3:0]  final_col;
  logic [31:0] final_crc;
  logic [8:0][31:0] stored;

  assign tile_done = in_valid & in_tile_last & (in_line == 3'(TILE_LINES - 1));
  assign final_crc = ~crc;
  assign sig_match = final_crc == stored[final_col];

  // signature word of the tile row
  logic [11:0] row_tile;
  logic [11:0] final_tile;
  logic        row_begin;

  assign row_begin = in_valid & in_line_first & (in_line == 3'd0);
  assign final_tile = row_tile + 12'(final_col);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_col <= '0;
      row_tile <= '0;
    end else begin
      final_valid <= tile_done;
      if (tile_done) begin
        final_col <= in_col;
      end
      if (row_begin) begin
        row_tile <= {in_row, 3'd0} + 12'(in_row);
      end
    end
  end

  // signature write
  logic        write_valid;
  logic [10:0] write_word;
  logic        write_high;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_word <= '0;
      write_high <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= final_valid;
      if (final_valid) begin
        write_word <= final_tile[11:1];
        write_high <= final_tile[0];
        write_data <= final_crc;
      end
    end
  end

  // row reads of the stored signatures
  // reads wait for every decision in flight, so a short frame never reads a signature before it is written
  logic        read_pending;
  logic [2:0]  read_index;
  logic [10:0] read_word;
  logic        read_parity;
  logic        read_issue;
  logic        decision_in_flight;

  assign decision_in_flight = tile_done | final_valid | write_valid;
  assign read_issue = read_pending & !decision_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_index <= '0;
      read_word <= '0;
      read_parity <= 1'b0;
    end else if (row_begin) begin
      read_pending <= 1'b1;
      read_index <= '0;
      read_word <= 11'(({in_row, 3'd0} + 12'(in_row)) >> 1);
      read_parity <= in_row[0];
    end else if (read_issue) begin
      read_index <= read_index + 3'd1;
      read_word <= read_word + 11'd1;
      read_pending <= read_index != 3'd4;
    end
  end

  // port registers at the memory stack
  logic [2:0]  port_enable;
  logic        port_write;
  logic [8:0]  port_addr;
  logic        port_high;
  logic [31:0] port_data;
  logic [2:0]  return_valid;
  logic [2:0]  return_index [3];
  logic [1:0]  return_macro [3];
  logic [2:0]  return_parity;
  logic [10:0] port_word;

  assign port_word = write_valid ? write_word : read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
      port_addr <= '0;
      port_high <= 1'b0;
      port_data <= '0;
      return_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        return_index[i] <= '0;
        return_macro[i] <= '0;
      end
      return_parity <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        port_enable[k] <= (write_valid | read_issue) & (port_word[10:9] == 2'(k));
      end
      port_write <= write_valid;
      port_addr <= port_word[8:0];
      port_high <= write_high;
      port_data <= write_data;

      return_valid <= {return_valid[1:0], read_issue};
      return_index[0] <= read_index;
      return_macro[0] <= port_word[10:9];
      for (int i = 1; i < 3; i++) begin
        return_index[i] <= return_index[i-1];
        return_macro[i] <= return_macro[i-1];
      end
      return_parity <= {return_parity[1:0], read_parity};
    end
  end

  logic [63:0] port_wdata;
  logic [63:0] port_mask;
  logic [2:0][63:0] mem_rdata;
  logic [63:0] read_data;

  assign port_wdata = {port_data, port_data};
  assign port_mask = port_high ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  assign read_data = mem_rdata[return_macro[2]];

  prc_sram_512x64 u_sig_ram0 (.clk(clk), .enable(port_enable[0]), .write(port_write), .addr(port_addr), .wdata(port_wdata), .mask(port_mask), .rdata(mem_rdata[0]));
  prc_sram_512x64 u_sig_ram1 (.clk(clk), .enable(port_enable[1]), .write(port_write), .addr(port_addr), .wdata(port_wdata), .mask(port_mask), .rdata(mem_rdata[1]));
  prc_sram_512x64 u_sig_ram2 (.clk(clk), .enable(port_enable[2]), .write(port_write), .addr(port_addr), .wdata(port_wdata), .mask(port_mask), .rdata(mem_rdata[2]));

  // stored signatures of the filling row
  // a row with an odd first tile starts in the high half of its first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (return_valid[2]) begin
      for (int t = 0; t < TILE_COLS; t++) begin
        if (((t + 32'(return_parity[2])) >> 1) == 32'(return_index[2])) begin
          stored[t] <= ((t + 32'(return_parity[2])) % 2 == 1) ? read_data[63:32] : read_data[31:0];
        end
      end
    end
  end

endmodule
