module prc_ring_node
  import prc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_sop,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        open_q;
  logic [2:0]  index_q;
  logic        mine_q;
  logic        write_q;
  logic [7:0]  addr_low_q;
  logic        error_q;
  logic [23:0] data_q;
  logic [23:0] read_q;
  logic        in_packet;
  logic [2:0]  index;
  logic [9:0]  decode_addr;
  logic        decode_error;
  logic        act;
  logic        replace;

  function automatic logic register_error(input logic write, input logic [9:0] addr);
    logic missing;
    logic read_only;
    missing = addr > REG_FRAMES;
    read_only = (addr == REG_ID) || (addr == REG_GT_RDATA) || (addr == REG_TRK_RDATA) || (addr == REG_FRAMES);
    return missing || (write && read_only);
  endfunction

  assign in_packet = in_valid & (in_sop | open_q);
  assign index = in_sop ? 3'd0 : index_q;
  assign act = in_packet & mine_q & !error_q;
  assign replace = act & !write_q & (index >= 3'd3);

  // the command byte follows the low address, so done and error are known
  // when it enters and no path runs from ring_in to ring_out
  assign decode_addr = {in_data[1:0], addr_low_q};
  assign decode_error = register_error(in_data[7], decode_addr);

  // packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      index_q <= 3'd0;
    end else if (in_valid && in_sop) begin
      open_q <= 1'b1;
      index_q <= 3'd1;
    end else if (in_valid && open_q) begin
      open_q <= index_q != 3'd6;
      index_q <= index_q + 3'd1;
    end else begin
      open_q <= 1'b0;
    end
  end

  // header and data capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mine_q <= 1'b0;
      write_q <= 1'b0;
      addr_low_q <= '0;
      error_q <= 1'b0;
      reg_addr <= '0;
      data_q <= '0;
    end else if (in_packet) begin
      case (index)
        3'd0: begin
          mine_q <= in_data == RING_NODE_ID;
        end
        3'd1: begin
          addr_low_q <= in_data;
        end
        3'd2: begin
          write_q <= in_data[7];
          reg_addr <= decode_addr;
          error_q <= decode_error;
        end
        3'd3: begin
          data_q[23:16] <= in_data;
        end
        3'd4: begin
          data_q[15:8] <= in_data;
        end
        3'd5: begin
          data_q[7:0] <= in_data;
        end
        default: begin
        end
      endcase
    end
  end

  // a write lands only once byte 6 has arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_wdata <= '0;
    end else begin
      reg_write <= act & write_q & (index == 3'd6);
      if (act && write_q && index == 3'd6) begin
        reg_wdata <= {data_q, in_data};
      end
    end
  end

  // byte pipeline, one cycle through the node, with a read value taken
  // whole at byte 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      read_q <= '0;
      out_valid <= 1'b0;
      out_sop <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_sop <= in_sop;
      if (in_packet && mine_q && index == 3'd2) begin
        out_data <= in_data | 8'h40 | {2'b00, decode_error, 5'b00000};
      end else if (replace && index == 3'd3) begin
        out_data <= reg_rdata[31:24];
        read_q <= reg_rdata[23:0];
      end else if (replace) begin
        out_data <= read_q[23:16];
        read_q <= {read_q[15:0], 8'h00};
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
