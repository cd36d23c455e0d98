// One-byte step of the reflected CRC-32 of ISO 3309, without inversion.
module crc32_byte (
  input  logic [31:0] state,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  localparam logic [31:0][31:0] STATE_MASK = crc32_pkg::state_masks(8);
  localparam logic [31:0][63:0] DATA_MASK  = crc32_pkg::data_masks(8);

  always_comb
    for (int j = 0; j < 32; j++) next[j] = ^(state & STATE_MASK[j]) ^ ^(data & DATA_MASK[j][7:0]);

endmodule
