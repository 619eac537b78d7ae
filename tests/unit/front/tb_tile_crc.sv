`timescale 1ns/1ps

module tb_tile_crc;
  import prc_pkg::*;

  localparam int TILE_SPOTS = TILE_LINES * TILE_WORDS;
  localparam int MACRO_TILES = 1024;
  localparam int MACROS = 3;
  localparam int ROW_COUNT = 8;

  // rows at both ends of each signature macro, 113 and 227 hold tiles of two macros
  localparam int ROWS [ROW_COUNT] = '{0, 1, 113, 114, 227, 228, 298, 299};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        in_valid = 1'b0;
  logic [39:0] in_data = '0;
  logic [8:0]  in_row = '0;
  logic [2:0]  in_line = '0;
  logic [3:0]  in_col = '0;
  logic        in_tile_first = 1'b0;
  logic        in_tile_last = 1'b0;
  logic        in_line_first = 1'b0;
  logic        sig_match;

  prc_tile_crc u_tile_crc (.*);

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // test data
  int          version [TILES];
  logic [39:0] flips [int];

  function automatic logic [39:0] word_of(input int row, input int line, input int word, input int version);
    logic [63:0] mix;
    mix = 64'(row) * 64'h9E37_79B9_7F4A_7C15 + 64'(line) * 64'hC2B2_AE3D_27D4_EB4F + 64'(word) * 64'h1656_67B1_9E37_79F9 + 64'(version) * 64'hD6E8_FEB8_6659_FD93;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[39:0];
  endfunction

  function automatic logic [39:0] line_word(input int row, input int line, input int word);
    int          tile;
    int          key;
    logic [39:0] data;
    tile = TILE_COLS * row + word / TILE_WORDS;
    key = TILE_SPOTS * tile + TILE_WORDS * line + word % TILE_WORDS;
    data = word_of(row, line, word, version[tile]);
    if (flips.exists(key)) begin
      data = data ^ flips[key];
    end
    return data;
  endfunction

  // either the whole tile, or one bit of its first word, of the last word of line 3 or of its last word
  task automatic change_tile(input int tile, input int kind, input int pass);
    int spot;
    int key;
    case (kind)
      0: spot = -1;
      1: spot = 0;
      2: spot = 4 * TILE_WORDS - 1;
      default: spot = TILE_SPOTS - 1;
    endcase
    if (spot < 0) begin
      version[tile]++;
      return;
    end
    key = TILE_SPOTS * tile + spot;
    if (!flips.exists(key)) begin
      flips[key] = '0;
    end
    flips[key] = flips[key] ^ (40'd1 << ((tile + 7 * pass) % 40));
  endtask

  task automatic change_pass(input int pass);
    for (int r = 0; r < ROW_COUNT; r++) begin
      for (int c = 0; c < TILE_COLS; c++) begin
        int tile;
        tile = TILE_COLS * ROWS[r] + c;
        if ((tile + pass) % 3 == 0) begin
          change_tile(tile, (tile / 3 + pass) % 4, pass);
        end
      end
    end
  endtask

  // reference signature
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [39:0] data);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < 40; i++) begin
      feedback = state[0] ^ data[i];
      state = (state >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return state;
  endfunction

  function automatic logic [31:0] tile_signature(input int row, input int column);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int line = 0; line < TILE_LINES; line++) begin
      for (int w = 0; w < TILE_WORDS; w++) begin
        state = crc_word(state, line_word(row, line, TILE_WORDS * column + w));
      end
    end
    return ~state;
  endfunction

  // decisions expected, in order
  typedef struct {
    int row;
    int column;
    bit known;
    bit match;
  } decision_record;

  decision_record decisions [$];
  logic [31:0]    model_sig [TILES];
  bit             model_known [TILES];
  int             checked_same [MACROS];
  int             checked_changed [MACROS];
  int             unchecked = 0;

  function automatic void expect_decision(input int row, input int column);
    decision_record record;
    logic [31:0]    signature;
    int             tile;
    tile = TILE_COLS * row + column;
    signature = tile_signature(row, column);
    record.row = row;
    record.column = column;
    record.known = model_known[tile];
    record.match = model_known[tile] && (signature == model_sig[tile]);
    decisions.push_back(record);
    model_sig[tile] = signature;
    model_known[tile] = 1'b1;
  endfunction

  // word source
  task automatic send_row(input int row, input int gap_percent);
    for (int line = 0; line < TILE_LINES; line++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        in_row <= 9'(row);
        in_line <= 3'(line);
        in_col <= 4'(w / TILE_WORDS);
        in_tile_first <= (w % TILE_WORDS == 0);
        in_tile_last <= (w % TILE_WORDS == TILE_WORDS - 1);
        in_line_first <= (w == 0);

        // the unit must ignore data while in_valid is low
        while ((gap_percent > 0) && ($urandom_range(99) < gap_percent)) begin
          in_valid <= 1'b0;
          in_data <= 'x;
          @(posedge clk);
        end

        in_valid <= 1'b1;
        in_data <= line_word(row, line, w);
        if ((line == TILE_LINES - 1) && (w % TILE_WORDS == TILE_WORDS - 1)) begin
          expect_decision(row, w / TILE_WORDS);
        end
        @(posedge clk);
      end
    end
  endtask

  task automatic send_pass(input bit bottom_up, input int gap_percent);
    for (int r = 0; r < ROW_COUNT; r++) begin
      send_row(ROWS[bottom_up ? ROW_COUNT - 1 - r : r], gap_percent);
    end
    in_valid <= 1'b0;
    in_data <= '0;
    repeat (10) @(posedge clk);
  endtask

  // sig_match is taken in the cycle after the tile's last word, where the region tracker takes it
  bit decide_next = 1'b0;

  always @(posedge clk) begin
    if (decide_next) begin
      if (decisions.size() == 0) begin
        fail("tile decided with no tile sent");
      end else begin
        decision_record record;
        int             tile;
        int             macro;
        record = decisions.pop_front();
        tile = TILE_COLS * record.row + record.column;
        macro = tile / MACRO_TILES;
        if (!record.known) begin
          unchecked++;
        end else begin
          if (sig_match !== record.match) begin
            fail($sformatf("tile %0d (row %0d column %0d) sig_match %b, content %s", tile, record.row, record.column, sig_match, record.match ? "unchanged" : "changed"));
          end
          if (record.match) begin
            checked_same[macro]++;
          end else begin
            checked_changed[macro]++;
          end
        end
      end
    end
    decide_next = rst_n && in_valid && in_tile_last && (in_line == 3'(TILE_LINES - 1));
  end

  // main sequence
  initial begin
    for (int t = 0; t < TILES; t++) begin
      version[t] = 0;
      model_sig[t] = '0;
      model_known[t] = 1'b0;
    end

    // reference crc of the ASCII string 1234567890, five bytes a word, bits 7:0 first
    if (~crc_word(crc_word(32'hFFFF_FFFF, 40'h35_34_33_32_31), 40'h30_39_38_37_36) !== 32'h261D_AEE5) begin
      fail("reference crc model");
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // first pass: nothing stored to compare with yet, so sig_match is not checked
    send_pass(1'b0, 0);

    change_pass(2);
    send_pass(1'b0, 0);

    // rows from the bottom, with idle cycles as under back-pressure
    change_pass(3);
    send_pass(1'b1, 25);

    send_pass(1'b0, 0);

    if (decisions.size() != 0) begin
      fail($sformatf("%0d tiles never decided", decisions.size()));
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %0d: %0d unchanged and %0d changed tiles checked", m, checked_same[m], checked_changed[m]);
      if ((checked_same[m] == 0) || (checked_changed[m] == 0)) begin
        fail($sformatf("macro %0d not covered", m));
      end
    end
    $display("first-pass tiles not checked: %0d", unchecked);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
