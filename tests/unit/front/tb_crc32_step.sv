module tb_crc32_step;

  // bitwise reference, one data bit at a time
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [39:0] data, input int count);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < count; i++) begin
      feedback = state[0] ^ data[i];
      state = (state >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return state;
  endfunction

  // one bit step run backwards, used to find the register value that reaches the initial value after a zero byte
  function automatic logic [31:0] crc_unstep_zero_byte(input logic [31:0] crc);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < 8; i++) begin
      feedback = state[31];
      state = state ^ ({32{feedback}} & 32'hEDB88320);
      state = {state[30:0], feedback};
    end
    return state;
  endfunction

  logic [31:0] crc;
  logic [39:0] data;
  logic [31:0] next;
  int          errors = 0;

  prc_crc32_step u_dut (
    .crc  (crc),
    .data (data),
    .next (next)
  );

  task automatic step(input logic [31:0] start, input logic [39:0] word, output logic [31:0] result);
    crc = start;
    data = word;
    #1;
    result = next;
  endtask

  task automatic expect_value(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %08h, expected %08h", name, got, want);
      errors++;
    end else begin
      $display("ok   %s = %08h", name, got);
    end
  endtask

  logic [31:0] state;
  logic [31:0] start;
  logic [31:0] model;

  initial begin
    // "12345" is exactly one word, bytes in bits 7:0 first
    step(32'hFFFF_FFFF, {"5", "4", "3", "2", "1"}, state);
    expect_value("crc32(12345)", ~state, 32'hCBF53A1C);

    // "1234567890" is two words
    step(32'hFFFF_FFFF, {"5", "4", "3", "2", "1"}, state);
    step(state, {"0", "9", "8", "7", "6"}, state);
    expect_value("crc32(1234567890)", ~state, 32'h261DAEE5);

    // "123456789" is 72 bits: a leading zero byte from a start value chosen to reach 0xFFFFFFFF
    // after that byte makes it two whole words
    start = crc_unstep_zero_byte(32'hFFFF_FFFF);
    expect_value("start after zero byte", crc_bits(start, 40'h0, 8), 32'hFFFF_FFFF);
    step(start, {"4", "3", "2", "1", 8'h00}, state);
    step(state, {"9", "8", "7", "6", "5"}, state);
    expect_value("crc32(123456789)", ~state, 32'hCBF43926);

    // random words against the bitwise reference
    for (int i = 0; i < 2000; i++) begin
      start = $urandom();
      data = 40'({$urandom(), $urandom()});
      model = crc_bits(start, data, 40);
      step(start, data, state);
      if (state !== model) begin
        if (errors < 10) begin
          $display("FAIL random %0d: crc %08h data %010h got %08h expected %08h", i, start, data, state, model);
        end
        errors++;
      end
    end
    $display("2000 random steps checked");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
