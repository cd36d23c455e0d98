// Adler-32 of the output stream, one 8-byte word or one byte a cycle.
module adler32_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        init,        // restart the checksum, only while not busy
  input  logic [31:0] init_check,  // check value after the restart, 1 for a new stream

  input  logic        word_valid,  // eight bytes, byte 0 first
  input  logic [63:0] word_data,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,

  output logic [31:0] check,       // valid while not busy
  output logic        busy
);

  localparam logic [16:0] MOD = 17'd65521;

  // For n bytes the sums grow by a += sum(d) and b += n*a + sum((n-i)*d[i]).
  // A single byte goes in the last lane with the others zeroed, so the
  // weighted sum over eight lanes holds for both sizes and only n*a differs.
  // Weights are built from shifts so that no multiplier is inferred.

  // LANES
  logic        l_valid;
  logic        l_single;
  logic [7:0]  lane [8];

  always_ff @(posedge clk) begin
    l_valid  <= !rst && (word_valid || byte_valid);
    l_single <= byte_valid;
    for (int i = 0; i < 7; i++) lane[i] <= byte_valid ? 8'h0 : word_data[8*i +: 8];
    lane[7] <= byte_valid ? byte_data : word_data[63:56];
  end

  // PAIR SUMS
  logic        p_valid;
  logic        p_single;
  logic [8:0]  pair_sum [4];
  logic [13:0] pair_weighted [4];

  always_ff @(posedge clk) begin
    p_valid          <= !rst && l_valid;
    p_single         <= l_single;
    for (int k = 0; k < 4; k++) pair_sum[k] <= 9'(lane[2*k]) + 9'(lane[2*k+1]);
    pair_weighted[0] <= (14'(lane[0]) << 3) + ((14'(lane[1]) << 3) - 14'(lane[1]));
    pair_weighted[1] <= ((14'(lane[2]) << 2) + (14'(lane[2]) << 1)) + ((14'(lane[3]) << 2) + 14'(lane[3]));
    pair_weighted[2] <= (14'(lane[4]) << 2) + ((14'(lane[5]) << 1) + 14'(lane[5]));
    pair_weighted[3] <= (14'(lane[6]) << 1) + 14'(lane[7]);
  end

  // WORD SUMS
  logic        s_valid;
  logic        s_single;
  logic [10:0] s_sum;
  logic [13:0] s_weighted;

  always_ff @(posedge clk) begin
    s_valid    <= !rst && p_valid;
    s_single   <= p_single;
    s_sum      <= (11'(pair_sum[0]) + 11'(pair_sum[1])) + (11'(pair_sum[2]) + 11'(pair_sum[3]));
    s_weighted <= (pair_weighted[0] + pair_weighted[1]) + (pair_weighted[2] + pair_weighted[3]);
  end

  // A LOOP
  // The b term of the word needs a as it was before the word.
  logic [15:0] a;
  logic        t_valid;
  logic [19:0] t_scaled;        // n*a
  logic [13:0] t_weighted;      // sum((n-i)*d[i])

  always_ff @(posedge clk) begin
    automatic logic [16:0] a_sum = 17'(a) + 17'(s_sum);
    if (rst)          a <= 16'd1;
    else if (init)    a <= init_check[15:0];
    else if (s_valid) a <= 16'((a_sum >= MOD) ? a_sum - MOD : a_sum);
    t_valid    <= !rst && s_valid;
    t_scaled   <= s_single ? 20'(a) : 20'(a) << 3;
    t_weighted <= s_weighted;
  end

  // B TERM
  // The term is below 2^20, and 2^16 is 15 modulo 65521, so one fold and
  // one subtraction bring it below the modulus.
  logic        u_valid;
  logic [19:0] u_term;
  logic        f_valid;
  logic [16:0] f_folded;
  logic        g_valid;
  logic [15:0] g_term;

  always_ff @(posedge clk) begin
    u_valid  <= !rst && t_valid;
    u_term   <= t_scaled + 20'(t_weighted);
    f_valid  <= !rst && u_valid;
    f_folded <= 17'(u_term[15:0]) + (17'(u_term[19:16]) << 4) - 17'(u_term[19:16]);
    g_valid  <= !rst && f_valid;
    g_term   <= 16'((f_folded >= MOD) ? f_folded - MOD : f_folded);
  end

  // B LOOP
  logic [15:0] b;

  always_ff @(posedge clk) begin
    automatic logic [16:0] b_sum = 17'(b) + 17'(g_term);
    if (rst)          b <= 16'd0;
    else if (init)    b <= init_check[31:16];
    else if (g_valid) b <= 16'((b_sum >= MOD) ? b_sum - MOD : b_sum);
  end

  assign busy  = l_valid || p_valid || s_valid || t_valid || u_valid || f_valid || g_valid;
  assign check = {b, a};

endmodule
