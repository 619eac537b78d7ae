module prc_crc32_step (
  input  logic [31:0] crc,
  input  logic [39:0] data,
  output logic [31:0] next
);

  // reflected polynomial 0x04C11DB7, data bit 0 first
  localparam logic [31:0] POLY = 32'hEDB88320;

  logic [31:0] state;
  logic        feedback;

  always_comb begin
    state = crc;
    for (int i = 0; i < 40; i++) begin
      feedback = state[0] ^ data[i];
      state = (state >> 1) ^ ({32{feedback}} & POLY);
    end
    next = state;
  end

endmodule
