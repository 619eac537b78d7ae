package prc_model_pkg;

  typedef logic [39:0] word_t;
  typedef logic [119:0] beat_t;
  typedef logic [17:0] class_row_t;
  typedef logic [6:0][7:0] packet_t;

  // panel and tiles
  localparam int LINE_WORDS   = 270;
  localparam int TILE_COLS    = 9;
  localparam int TILE_WORDS   = 30;
  localparam int TILE_LINES   = 8;
  localparam int TILE_PIXELS  = 120;
  localparam int MAX_ROWS     = 300;
  localparam int TILES        = TILE_COLS * MAX_ROWS;

  // register ring
  localparam logic [7:0] NODE_ADDRESS = 8'h21;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_FRAME_ROWS = 10'h001;
  localparam logic [9:0] ADDR_AGE_T      = 10'h002;
  localparam logic [9:0] ADDR_CLASS_W    = 10'h003;
  localparam logic [9:0] ADDR_GT_CTRL    = 10'h004;
  localparam logic [9:0] ADDR_GT_ADDR    = 10'h005;
  localparam logic [9:0] ADDR_GT_WDATA   = 10'h006;
  localparam logic [9:0] ADDR_GT_RDATA   = 10'h007;
  localparam logic [9:0] ADDR_GT_RREQ    = 10'h008;
  localparam logic [9:0] ADDR_TRK_ADDR   = 10'h009;
  localparam logic [9:0] ADDR_TRK_RDATA  = 10'h00A;
  localparam logic [9:0] ADDR_TRK_RREQ   = 10'h00B;
  localparam logic [9:0] ADDR_STATUS     = 10'h00C;
  localparam logic [9:0] ADDR_FRAMES     = 10'h00D;

  localparam logic [31:0] RESET_FRAME_ROWS = 32'd300;
  localparam logic [31:0] RESET_AGE_T      = 32'h0020_0802;
  localparam logic [31:0] RESET_CLASS_W    = 32'h100B_0600;

  // status bits
  localparam int ABANDON_SWITCH = 0;
  localparam int ABANDON_LOSS   = 1;
  localparam int SHORT_FRAME    = 2;
  localparam int STRAY_WORD     = 3;
  localparam int GT_OVERRUN     = 4;
  localparam int COPY_SKIPPED   = 5;
  localparam int GT_BUSY        = 8;
  localparam int ON_VID         = 9;
  localparam int VID_LOST       = 10;
  localparam int CORE_RESET     = 11;

  // crc-32, reflected input and output
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, word_t word);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 5; b++)
      value = crc_byte(value, word[8*b +: 8]);
    return value;
  endfunction

  function automatic bit crc_self_test();
    string text;
    logic [31:0] value;
    text = "123456789";
    value = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      value = crc_byte(value, text[i]);
    value = value ^ 32'hFFFF_FFFF;
    return value == 32'hCBF4_3926;
  endfunction

  // block decoding
  function automatic int expand_base(logic [5:0] base);
    return int'({base, base[5:2]});
  endfunction

  function automatic beat_t decode_block(word_t word);
    beat_t pixels;
    int shift;
    int base [3];
    int delta;
    int value;
    shift = int'(word[39:38]);
    base[0] = expand_base(word[37:32]);
    base[1] = expand_base(word[31:26]);
    base[2] = expand_base(word[25:20]);
    pixels = '0;
    for (int i = 0; i < 4; i++) begin
      delta = int'($signed(word[19 - 5*i -: 5])) * (1 << shift);
      for (int c = 0; c < 3; c++) begin
        value = base[c] + delta;
        if (value < 0)
          value = 0;
        if (value > 1023)
          value = 1023;
        pixels[30*i + 20 - 10*c +: 10] = value[9:0];
      end
    end
    return pixels;
  endfunction

  // seam blend and gain
  function automatic int class_of(class_row_t classes, int column);
    return int'(classes[2*column +: 2]);
  endfunction

  function automatic int horizontal_weight(class_row_t classes, logic [3:0][4:0] weights, int x);
    int column;
    int inner;
    int own;
    int edge_distance;
    column = x / TILE_PIXELS;
    inner = x % TILE_PIXELS;
    own = int'(weights[class_of(classes, column)]);
    if (inner < 8 && column > 0)
      return own * (2*inner + 17) + int'(weights[class_of(classes, column - 1)]) * (15 - 2*inner);
    if (inner > 111 && column < TILE_COLS - 1) begin
      edge_distance = 119 - inner;
      return own * (2*edge_distance + 17)
           + int'(weights[class_of(classes, column + 1)]) * (15 - 2*edge_distance);
    end
    return 32 * own;
  endfunction

  function automatic int apply_gain(int value, int table_gain, int weight);
    int gain;
    int result;
    gain = 512 + (((table_gain - 512) * weight + 4096) >>> 13);
    result = (value * gain + 256) >> 9;
    return result > 1023 ? 1023 : result;
  endfunction

  function automatic logic [3:0][4:0] clamp_weights(logic [31:0] class_w);
    logic [3:0][4:0] weights;
    for (int c = 0; c < 4; c++)
      weights[c] = class_w[8*c +: 5] > 5'd16 ? 5'd16 : class_w[8*c +: 5];
    return weights;
  endfunction

  // hand-worked cases from the formats and the arithmetic
  function automatic string model_self_test();
    beat_t pixels;
    logic [3:0][4:0] weights;
    class_row_t classes;
    if (!crc_self_test())
      return "crc-32 of 123456789 is not cbf43926";
    pixels = decode_block({2'd2, 6'h20, 6'h00, 6'h01, 5'h1F, 5'h0F, 5'h10, 5'h00});
    if (pixels != {10'd520, 10'd0, 10'd16, 10'd456, 10'd0, 10'd0,
                   10'd580, 10'd60, 10'd76, 10'd516, 10'd0, 10'd12})
      return "block decoding";
    if (apply_gain(600, 768, 8192) != 900 || apply_gain(1000, 1023, 8192) != 1023
        || apply_gain(100, 256, 4096) != 75 || apply_gain(700, 100, 0) != 700)
      return "gain arithmetic";
    weights = clamp_weights(32'h1F0B_0600);
    classes = {{7{2'd1}}, 2'd3, 2'd1};
    if (weights[3] != 5'd16 || horizontal_weight(classes, weights, 120) != 362
        || horizontal_weight(classes, weights, 119) != 342 || horizontal_weight(classes, weights, 60) != 192)
      return "horizontal weight";
    return "";
  endfunction

  // one drained tile row and what its blend needs
  class row_record;
    int row;
    bit last_row;
    class_row_t own_classes;
    class_row_t above_classes;
    class_row_t below_classes;
    word_t words [TILE_LINES][LINE_WORDS];
  endclass

  class prc_model;

    int lanes;

    // ring registers
    logic [31:0] frame_rows_reg;
    logic [31:0] age_t_reg;
    logic [31:0] class_w_reg;
    bit          gt_open;
    logic [7:0]  gt_addr;
    logic [31:0] gt_rdata;
    logic [11:0] trk_addr;
    logic [10:0] trk_rdata;
    logic [7:0]  sticky;
    logic [31:0] frames;

    // expected live status bits, compared where care is set
    logic [3:0]  live_expect;
    logic [3:0]  live_care;

    // gain table memory and the lanes' copy
    logic [31:0] gt_memory [256];
    logic [31:0] lane_table [256];
    bit          copy_forced;

    // region map and signatures
    logic [10:0] entry [TILES];
    logic [31:0] signature [TILES];
    logic [1:0]  start_class [TILES];

    // input side
    bit          in_frame;
    int          in_line;
    int          in_word;
    int          in_rows;
    int          in_threshold [4];
    word_t       fill [TILE_LINES][LINE_WORDS];

    // output side
    row_record   rows [$];
    row_record   drain;
    int          out_line;
    int          out_beat;
    logic [3:0][4:0] out_weights;
    bit          last_row_done;
    int          last_frame_rows;
    int          changes_under_seams;

    function new(int lane_count);
      lanes = lane_count;
      for (int i = 0; i < 256; i++) begin
        gt_memory[i] = '0;
        lane_table[i] = '0;
      end
      for (int t = 0; t < TILES; t++)
        signature[t] = '0;
      reset_ring();
      reset_core();
      live_expect = '0;
      live_care = '0;
    endfunction

    // resets
    function void reset_ring();
      frame_rows_reg = RESET_FRAME_ROWS;
      age_t_reg = RESET_AGE_T;
      class_w_reg = RESET_CLASS_W;
      gt_open = 1'b0;
      gt_addr = '0;
      gt_rdata = '0;
      trk_addr = '0;
      trk_rdata = '0;
      sticky = '0;
    endfunction

    function void reset_core();
      for (int t = 0; t < TILES; t++) begin
        entry[t] = '0;
        start_class[t] = '0;
      end
      in_frame = 1'b0;
      in_line = 0;
      in_word = 0;
      rows.delete();
      drain = null;
      out_line = 0;
      out_beat = 0;
      copy_forced = 1'b1;
      frames = '0;
    endfunction

    function int effective_rows(logic [31:0] value);
      int rows_value;
      rows_value = int'(value[8:0]);
      if (rows_value == 0)
        return 1;
      if (rows_value > MAX_ROWS)
        return MAX_ROWS;
      return rows_value;
    endfunction

    // input framing
    function void abandon_frame(int status_bit);
      if (in_frame)
        sticky[status_bit] = 1'b1;
      in_frame = 1'b0;
    endfunction

    function void rate_switch();
      abandon_frame(ABANDON_SWITCH);
    endfunction

    function void vid_loss();
      abandon_frame(ABANDON_LOSS);
    endfunction

    function void start_frame();
      in_frame = 1'b1;
      in_line = 0;
      in_word = 0;
      in_rows = effective_rows(frame_rows_reg);
      in_threshold[0] = 0;
      in_threshold[1] = int'(age_t_reg[7:0]);
      in_threshold[2] = int'(age_t_reg[15:8]);
      in_threshold[3] = int'(age_t_reg[23:16]);
      for (int t = 0; t < TILES; t++)
        start_class[t] = entry[t][1:0];
    endfunction

    function void input_word(word_t data, bit sof);
      if (sof) begin
        if (in_frame)
          sticky[SHORT_FRAME] = 1'b1;
        start_frame();
      end else if (!in_frame) begin
        sticky[STRAY_WORD] = 1'b1;
        return;
      end

      fill[in_line % TILE_LINES][in_word] = data;
      if (in_line % TILE_LINES == TILE_LINES - 1 && in_word % TILE_WORDS == TILE_WORDS - 1)
        decide_tile(in_line / TILE_LINES, in_word / TILE_WORDS);
      if (in_line % TILE_LINES == TILE_LINES - 1 && in_word == LINE_WORDS - 1)
        complete_row(in_line / TILE_LINES);

      in_word++;
      if (in_word == LINE_WORDS) begin
        in_word = 0;
        in_line++;
        if (in_line == TILE_LINES * in_rows)
          in_frame = 1'b0;
      end
    endfunction

    function logic [31:0] tile_signature(int column);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int line = 0; line < TILE_LINES; line++)
        for (int w = 0; w < TILE_WORDS; w++)
          crc = crc_word(crc, fill[line][TILE_WORDS*column + w]);
      return crc ^ 32'hFFFF_FFFF;
    endfunction

    function void decide_tile(int row, int column);
      int tile;
      logic [31:0] crc;
      int class_value;
      int age;
      tile = TILE_COLS*row + column;
      crc = tile_signature(column);
      if (!entry[tile][10] || crc != signature[tile])
        entry[tile] = {1'b1, 8'd0, 2'd0};
      else begin
        class_value = int'(entry[tile][1:0]);
        age = int'(entry[tile][9:2]);
        if (age < 255)
          age++;
        if (class_value < 3 && age >= in_threshold[class_value + 1])
          class_value++;
        entry[tile] = {1'b1, age[7:0], class_value[1:0]};
      end
      if (row > 0 && entry[tile][1:0] != start_class[tile])
        changes_under_seams++;
      signature[tile] = crc;
    endfunction

    function class_row_t current_classes(int row);
      class_row_t classes;
      for (int c = 0; c < TILE_COLS; c++)
        classes[2*c +: 2] = entry[TILE_COLS*row + c][1:0];
      return classes;
    endfunction

    function void complete_row(int row);
      row_record record;
      record = new();
      record.row = row;
      record.last_row = (row == in_rows - 1);
      record.own_classes = current_classes(row);
      record.above_classes = row > 0 ? current_classes(row - 1) : '0;
      record.below_classes = '0;
      if (!record.last_row)
        for (int c = 0; c < TILE_COLS; c++)
          record.below_classes[2*c +: 2] = start_class[TILE_COLS*(row + 1) + c];
      record.words = fill;
      rows.push_back(record);
    endfunction

    // output side
    function void start_output_frame();
      if (gt_open && !copy_forced) begin
        sticky[COPY_SKIPPED] = 1'b1;
      end else begin
        for (int i = 0; i < 256; i++)
          lane_table[i] = gt_memory[i];
        copy_forced = 1'b0;
      end
      out_weights = clamp_weights(class_w_reg);
      frames++;
    endfunction

    function int beats_pending();
      int count;
      count = 0;
      foreach (rows[i])
        count += TILE_LINES * LINE_WORDS;
      if (drain != null)
        count += (TILE_LINES - out_line) * LINE_WORDS - out_beat;
      return count;
    endfunction

    function int beats_left_in_frame();
      int count;
      count = 0;
      if (drain != null)
        count = (TILE_LINES - out_line) * LINE_WORDS - out_beat;
      foreach (rows[i]) begin
        if (rows[i].row == 0 && (i > 0 || drain != null))
          return count;
        count += TILE_LINES * LINE_WORDS;
      end
      return count;
    endfunction

    function beat_t compensate(row_record record, int line, int beat);
      beat_t pixels;
      beat_t result;
      int x;
      int own;
      int weight;
      int value;
      int table_gain;
      int edge_distance;
      pixels = decode_block(record.words[line][beat]);
      for (int i = 0; i < 4; i++) begin
        x = 4*beat + i;
        own = horizontal_weight(record.own_classes, out_weights, x);
        if (line < 4 && record.row > 0)
          weight = own * (2*line + 9)
                 + horizontal_weight(record.above_classes, out_weights, x) * (7 - 2*line);
        else if (line >= 4 && !record.last_row) begin
          edge_distance = 7 - line;
          weight = own * (2*edge_distance + 9)
                 + horizontal_weight(record.below_classes, out_weights, x) * (7 - 2*edge_distance);
        end else
          weight = 16 * own;
        for (int c = 0; c < 3; c++) begin
          value = int'(pixels[30*i + 20 - 10*c +: 10]);
          table_gain = int'(lane_table[value >> 2][20 - 10*c +: 10]);
          value = apply_gain(value, table_gain, weight);
          result[30*i + 20 - 10*c +: 10] = value[9:0];
        end
      end
      return result;
    endfunction

    function bit next_beat(output beat_t data, output bit sol, output bit sof, output class_row_t rate);
      if (drain == null) begin
        if (rows.size() == 0)
          return 1'b0;
        drain = rows.pop_front();
        out_line = 0;
        out_beat = 0;
        if (drain.row == 0)
          start_output_frame();
      end
      data = compensate(drain, out_line, out_beat);
      sol = (out_beat == 0);
      sof = (out_beat == 0 && out_line == 0 && drain.row == 0);
      rate = drain.own_classes;
      out_beat++;
      if (out_beat == LINE_WORDS) begin
        out_beat = 0;
        out_line++;
        if (out_line == TILE_LINES) begin
          last_row_done = drain.last_row;
          last_frame_rows = drain.row + 1;
          drain = null;
        end
      end
      return 1'b1;
    endfunction

    // register map
    function logic [31:0] id_value();
      return {24'h505243, 4'd1, 4'(lanes)};
    endfunction

    function bit register_read(logic [9:0] address, output logic [31:0] data);
      data = '0;
      case (address)
        ADDR_ID:         data = id_value();
        ADDR_FRAME_ROWS: data = {23'h0, frame_rows_reg[8:0]};
        ADDR_AGE_T:      data = {8'h0, age_t_reg[23:0]};
        ADDR_CLASS_W:    data = class_w_reg & 32'h1F1F_1F1F;
        ADDR_GT_CTRL:    data = {31'h0, gt_open};
        ADDR_GT_ADDR:    data = {24'h0, gt_addr};
        ADDR_GT_RDATA:   data = gt_rdata;
        ADDR_TRK_ADDR:   data = {20'h0, trk_addr};
        ADDR_TRK_RDATA:  data = {21'h0, trk_rdata};
        ADDR_STATUS:     data = {20'h0, live_expect, sticky};
        ADDR_FRAMES:     data = frames;
        default:         return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // a dropped table access is one that the bench sends while another is pending
    function bit register_write(logic [9:0] address, logic [31:0] data, bit dropped);
      case (address)
        ADDR_FRAME_ROWS: frame_rows_reg = {23'h0, data[8:0]};
        ADDR_AGE_T:      age_t_reg = {8'h0, data[23:0]};
        ADDR_CLASS_W:    class_w_reg = data & 32'h1F1F_1F1F;
        ADDR_GT_CTRL:    gt_open = data[0];
        ADDR_GT_ADDR:    gt_addr = data[7:0];
        ADDR_GT_WDATA:
          if (dropped)
            sticky[GT_OVERRUN] = 1'b1;
          else begin
            gt_memory[gt_addr] = data;
            gt_addr++;
          end
        ADDR_GT_RREQ:
          if (dropped)
            sticky[GT_OVERRUN] = 1'b1;
          else
            gt_rdata = gt_memory[gt_addr];
        ADDR_TRK_ADDR:   trk_addr = data[11:0];
        ADDR_TRK_RREQ:   trk_rdata = int'(trk_addr) < TILES ? entry[trk_addr] : '0;
        ADDR_STATUS:     sticky = sticky & ~data[7:0];
        default:         return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // one packet through the node: the bytes that leave and which of their bits are compared
    function void ring_packet(packet_t packet, bit dropped, output packet_t reply, output packet_t care);
      logic [9:0] address;
      logic [31:0] data;
      bit ok;
      reply = packet;
      care = '1;
      if (packet[0] != NODE_ADDRESS)
        return;
      address = {packet[2][1:0], packet[1]};
      data = {packet[3], packet[4], packet[5], packet[6]};
      if (packet[2][7]) begin
        ok = register_write(address, data, dropped);
      end else begin
        ok = register_read(address, data);
        if (ok) begin
          {reply[3], reply[4], reply[5], reply[6]} = data;
          if (address == ADDR_STATUS)
            {care[3], care[4], care[5], care[6]} = {20'hFFFFF, live_care, 8'hFF};
        end
      end
      reply[2] = packet[2] | 8'h40 | (ok ? 8'h00 : 8'h20);
    endfunction

  endclass

endpackage
