package prc_pkg;

  // sizing
  localparam int LANES       = 3;
  localparam int SCAN_CHAINS = 40;
  localparam int BUS_WIDTH   = 152;

  // back datapath
  localparam int DECOMP_LATENCY = 2;

  // panel and tiles
  localparam int LINE_WORDS  = 270;
  localparam int TILE_COLS   = 9;
  localparam int TILE_WORDS  = 30;
  localparam int TILE_LINES  = 8;
  localparam int MAX_ROWS    = 300;
  localparam int TILES       = TILE_COLS * MAX_ROWS;
  localparam int LINE_ENTRIES = 169;

  // region entry
  localparam int ENTRY_BITS  = 11;

  // register ring
  localparam logic [7:0] RING_NODE_ID = 8'h21;
  localparam int PACKET_BYTES = 7;

  // register addresses
  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_FRAME_ROWS = 10'h001;
  localparam logic [9:0] REG_AGE_T      = 10'h002;
  localparam logic [9:0] REG_CLASS_W    = 10'h003;
  localparam logic [9:0] REG_GT_CTRL    = 10'h004;
  localparam logic [9:0] REG_GT_ADDR    = 10'h005;
  localparam logic [9:0] REG_GT_WDATA   = 10'h006;
  localparam logic [9:0] REG_GT_RDATA   = 10'h007;
  localparam logic [9:0] REG_GT_RREQ    = 10'h008;
  localparam logic [9:0] REG_TRK_ADDR   = 10'h009;
  localparam logic [9:0] REG_TRK_RDATA  = 10'h00A;
  localparam logic [9:0] REG_TRK_RREQ   = 10'h00B;
  localparam logic [9:0] REG_STATUS     = 10'h00C;
  localparam logic [9:0] REG_FRAMES     = 10'h00D;

  // register defaults
  localparam logic [8:0] DEFAULT_FRAME_ROWS = 9'd300;
  localparam logic [7:0] DEFAULT_T1 = 8'd2;
  localparam logic [7:0] DEFAULT_T2 = 8'd8;
  localparam logic [7:0] DEFAULT_T3 = 8'd32;
  localparam logic [4:0] DEFAULT_W0 = 5'd0;
  localparam logic [4:0] DEFAULT_W1 = 5'd6;
  localparam logic [4:0] DEFAULT_W2 = 5'd11;
  localparam logic [4:0] DEFAULT_W3 = 5'd16;

  // status bits
  localparam int ST_ABANDON_SWITCH = 0;
  localparam int ST_ABANDON_LOSS   = 1;
  localparam int ST_SHORT_FRAME    = 2;
  localparam int ST_STRAY_WORD     = 3;
  localparam int ST_GT_OVERRUN     = 4;
  localparam int ST_COPY_SKIPPED   = 5;
  localparam int ST_GT_BUSY        = 8;
  localparam int ST_ON_VID         = 9;
  localparam int ST_VID_LOST       = 10;
  localparam int ST_CORE_RESET     = 11;

endpackage
