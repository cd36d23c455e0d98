// Reflected CRC-32 of ISO 3309 over a word of bits, for the link framers and the gzip check.
package crc32_pkg;

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int          MAX_BITS   = 64;

  // Data bits are taken least significant first, without inversion.
  function automatic logic [31:0] advance(input logic [31:0] crc, input logic [MAX_BITS-1:0] data,
                                          input int bits);
    for (int i = 0; i < bits; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? POLYNOMIAL : 32'h0);
    return crc;
  endfunction

  // PARITY MASKS
  // Over a word, the next value is the XOR of a term of the state alone and a term of the data
  // alone. Row i holds the bits whose parity gives bit i of each term.
  function automatic logic [31:0][31:0] state_masks(input int bits);
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'h1 << j, '0, bits);
      for (int i = 0; i < 32; i++) masks[i][j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [31:0][MAX_BITS-1:0] data_masks(input int bits);
    logic [31:0][MAX_BITS-1:0] masks = '0;
    logic [31:0]               column;
    for (int k = 0; k < bits; k++) begin
      column = advance('0, MAX_BITS'(1) << k, bits);
      for (int i = 0; i < 32; i++) masks[i][k] = column[i];
    end
    return masks;
  endfunction

endpackage
