module prc_gain_table
  import prc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_gt_open,
  input  logic        gt_wr_valid,
  input  logic [7:0]  gt_wr_addr,
  input  logic [31:0] gt_wr_data,
  output logic        gt_wr_done,
  input  logic        gt_rd_valid,
  input  logic [7:0]  gt_rd_addr,
  output logic        gt_rd_done,
  output logic [31:0] gt_rd_data,

  input  logic        copy_start,
  output logic        copy_done,
  output logic        copy_valid,
  output logic [7:0]  copy_row,
  output logic [29:0] copy_data,
  output logic        st_copy_skipped
);

  // copy sequencing
  // the first copy after a core reset runs whatever GT_CTRL.open says
  logic       copying;
  logic [7:0] copy_addr;
  logic       first_copy;
  logic       skip;
  logic       skip_done;

  assign skip = copy_start & !first_copy & cfg_gt_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying <= 1'b0;
      copy_addr <= '0;
      first_copy <= 1'b1;
      skip_done <= 1'b0;
      st_copy_skipped <= 1'b0;
    end else begin
      skip_done <= skip;
      st_copy_skipped <= skip;
      if (copy_start && !skip) begin
        copying <= 1'b1;
        copy_addr <= '0;
        first_copy <= 1'b0;
      end else if (copying) begin
        copy_addr <= copy_addr + 8'd1;
        copying <= copy_addr != 8'hFF;
      end
    end
  end

  // ring accesses wait while a copy starts or runs
  // a request is taken again only one cycle after its done pulse, while the ring lowers valid
  logic write_issued;
  logic write_rest;
  logic read_issued;
  logic read_rest;
  logic ring_write;
  logic ring_read;

  assign ring_write = !copying & !copy_start & gt_wr_valid & !write_issued & !write_rest;
  assign ring_read = !copying & !copy_start & !ring_write & gt_rd_valid & !read_issued & !read_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
      write_rest <= 1'b0;
      read_issued <= 1'b0;
      read_rest <= 1'b0;
    end else begin
      write_issued <= ring_write | (write_issued & !gt_wr_done);
      write_rest <= gt_wr_done;
      read_issued <= ring_read | (read_issued & !gt_rd_done);
      read_rest <= gt_rd_done;
    end
  end

  // port registers at the memory
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_data;
  logic [2:0]  return_copy;
  logic [2:0]  return_ring;
  logic [7:0]  return_row [3];
  logic [31:0] rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_addr <= '0;
      port_data <= '0;
      return_copy <= '0;
      return_ring <= '0;
      return_row[0] <= '0;
      return_row[1] <= '0;
      return_row[2] <= '0;
    end else begin
      port_enable <= copying | ring_write | ring_read;
      port_write <= ring_write;
      port_addr <= copying ? copy_addr : ring_write ? gt_wr_addr : gt_rd_addr;
      if (ring_write) begin
        port_data <= gt_wr_data;
      end
      return_copy <= {return_copy[1:0], copying};
      return_ring <= {return_ring[1:0], ring_read};
      return_row[0] <= copy_addr;
      return_row[1] <= return_row[0];
      return_row[2] <= return_row[1];
    end
  end

  prc_sram_256x32 u_gt_ram (
    .clk    (clk),
    .enable (port_enable),
    .write  (port_write),
    .addr   (port_addr),
    .wdata  (port_data),
    .mask   ('1),
    .rdata  (rdata)
  );

  // results
  assign gt_wr_done = port_enable & port_write;
  assign gt_rd_done = return_ring[2];
  assign gt_rd_data = rdata;
  assign copy_valid = return_copy[2];
  assign copy_row = return_row[2];
  assign copy_data = rdata[29:0];
  assign copy_done = skip_done | (return_copy[2] & (return_row[2] == 8'hFF));

endmodule
