// CRC-32 of the output stream, one 8-byte word or one byte a cycle.
module crc32_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        init,        // restart the CRC, only while not busy
  input  logic [31:0] init_check,  // check value after the restart, zero for a new stream

  input  logic        word_valid,  // eight bytes, byte 0 first
  input  logic [63:0] word_data,
  input  logic        byte_valid,  // one byte, only while not busy
  input  logic [7:0]  byte_data,

  output logic [31:0] check,       // final CRC, valid while not busy
  output logic        busy
);

  // Eight bytes from state s give the same CRC as eight zero bytes from
  // s xor the first four, plus the CRC of the last four from zero. The
  // second term is worked out a cycle ahead, so the loop holds one 32-bit
  // parity matrix.
  localparam logic [31:0][31:0] LOOP_MASK = crc32_pkg::state_masks(64);
  localparam logic [31:0][63:0] HIGH_MASK = crc32_pkg::data_masks(32);

  logic [31:0] state;
  logic [31:0] mixed;
  logic [31:0] high_term, loop_term;

  logic        loop_valid;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic [31:0] byte_next;

  assign mixed = state ^ word_low;

  always_comb
    for (int j = 0; j < 32; j++) begin
      high_term[j] = ^(word_data[63:32] & HIGH_MASK[j][31:0]);
      loop_term[j] = ^(mixed & LOOP_MASK[j]) ^ word_high[j];
    end

  assign busy  = loop_valid;
  assign check = ~state;

  crc32_byte byte_step (.state(state), .data(byte_data), .next(byte_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
      state      <= '1;
    end else begin
      loop_valid <= word_valid;
      word_low   <= word_data[31:0];
      word_high  <= high_term;

      if (init) state <= ~init_check;
      else if (loop_valid) state <= loop_term;
      else if (byte_valid) state <= byte_next;
    end
  end

endmodule
