// Dual-clock FIFO with gray-coded pointers, optional commit on the write side and a registered or show-ahead read port.
module cdc_fifo #(
  parameter int    WIDTH  = 8,
  parameter int    DEPTH  = 16,              // power of two
  parameter bit    COMMIT = 1'b0,
  parameter bit    AHEAD  = 1'b0,            // rd_data is the head entry itself, no output stages
  parameter string STYLE  = "distributed"    // or "block"
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst,
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     wr_commit,    // publish every entry written so far, this cycle's included
  input  logic                     wr_discard,   // drop every entry written since the last commit
  output logic                     wr_dropped,   // a commit was turned into a discard because an entry did not fit
  output logic [$clog2(DEPTH):0]   read_seen,    // entries read so far, mod 2 DEPTH, on wr_clk
  input  logic                     rd_clk,
  input  logic                     rd_rst,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [WIDTH-1:0]         rd_data,
  output logic [$clog2(DEPTH)+1:0] rd_level,     // entries the reader can see, a cycle late
  output logic [$clog2(DEPTH):0]   written_seen, // entries published so far, mod 2 DEPTH, on rd_clk
  output logic                     rd_resetting  // the read side's reset, for registers that copy its head
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // RESETS
  // Either side's reset clears both pointers, and neither port moves until the far side is out of
  // reset. A side's own reset acts at once. The far side's reset is asserted on the local clock, so
  // that the registers behind a port, which only the local reset clears, see the port change on
  // clock edges only. It arrives two edges after the far reset, one edge before the far pointer's
  // jump to zero could reach rd_valid or wr_ready through the pointer synchronizers.
  logic wr_reset, rd_reset, rd_alive, wr_alive;
  logic wr_own, wr_far, rd_own, rd_far;
  cdc_reset wr_own_sync (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_own));
  cdc_reset #(.CLOCKED(1'b1)) wr_far_sync (.clk(wr_clk), .rst_in(rd_rst), .rst_out(wr_far));
  cdc_reset rd_own_sync (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_own));
  cdc_reset #(.CLOCKED(1'b1)) rd_far_sync (.clk(rd_clk), .rst_in(wr_rst), .rst_out(rd_far));
  assign wr_reset = wr_own | wr_far;
  assign rd_reset = rd_own | rd_far;
  assign rd_resetting = rd_reset;
  cdc_sync rd_alive_sync (.clk(wr_clk), .rst(wr_reset), .in(~rd_reset), .out(rd_alive));
  cdc_sync wr_alive_sync (.clk(rd_clk), .rst(rd_reset), .in(~wr_reset), .out(wr_alive));

  (* ram_style = STYLE *) logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR_BITS:0] wr_gray, rd_gray_out;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    for (int i = 0; i <= ADDR_BITS; i++) value[i] = ^(gray >> i);   // a tree per bit, not a chain
    return value;
  endfunction

  // WRITE SIDE
  // The far pointer is converted to binary in a register, and room for two entries is worked out
  // a cycle ahead, so wr_ready comes from flip-flops. A writer that skips a cycle can therefore find
  // the last entry closed until the next read.
  logic [ADDR_BITS:0] wr_ptr, wr_ptr_step, wr_published, rd_gray_at_wr, rd_ptr_at_wr;
  logic [ADDR_BITS:0] wr_ptr_next, wr_published_next;
  logic               write, lost, wr_open, rewind;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) rd_gray_sync (.clk(wr_clk), .rst(wr_reset), .in(rd_gray_out), .out(rd_gray_at_wr));

  assign wr_ready  = ~wr_reset & rd_alive & wr_open;
  assign write     = wr_valid & wr_ready;
  assign read_seen = rd_ptr_at_wr;

  always_ff @(posedge wr_clk)
    if (write) memory[wr_ptr[ADDR_BITS-1:0]] <= wr_data;

  // A group that lost an entry to a full FIFO is dropped whole at its commit.
  always_comb begin
    wr_ptr_next       = write ? wr_ptr_step : wr_ptr;
    wr_published_next = wr_published;
    wr_dropped        = 1'b0;
    rewind            = 1'b0;
    if (!COMMIT) begin
      wr_published_next = wr_ptr_next;
    end else if (wr_discard) begin
      wr_ptr_next = wr_published;
      rewind      = 1'b1;
    end else if (wr_commit) begin
      if (lost || (wr_valid && !wr_ready)) begin
        wr_ptr_next = wr_published;
        wr_dropped  = 1'b1;
        rewind      = 1'b1;
      end else begin
        wr_published_next = wr_ptr_next;
      end
    end
  end

  always_ff @(posedge wr_clk or posedge wr_reset)
    if (wr_reset) begin
      wr_ptr       <= '0;
      wr_ptr_step  <= (ADDR_BITS+1)'(1);
      wr_published <= '0;
      wr_gray      <= '0;
      lost         <= 1'b0;
      rd_ptr_at_wr <= '0;
      wr_open      <= 1'b0;
    end else begin
      rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
      wr_open      <= (wr_ptr - rd_ptr_at_wr) < (ADDR_BITS+1)'(DEPTH - 1);
      if (wr_commit || wr_discard) lost <= 1'b0;
      else if (wr_valid && !wr_ready) lost <= 1'b1;
      wr_ptr       <= wr_ptr_next;
      wr_ptr_step  <= rewind ? wr_published + 1'b1 : write ? wr_ptr_step + 1'b1 : wr_ptr_step;
      wr_published <= wr_published_next;
      wr_gray      <= to_gray(wr_published_next);
    end

  // READ SIDE
  // The read pointer is kept a step ahead as well, in binary and in gray code. Pointers are compared
  // on gray codes, which are equal exactly when the pointers are, to keep the gray decoding out of
  // the compare.
  logic [ADDR_BITS:0] rd_ptr, rd_ptr_step, rd_gray_step, wr_gray_at_rd, wr_ptr_at_rd;
  logic               advance;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) wr_gray_sync (.clk(rd_clk), .rst(rd_reset), .in(wr_gray), .out(wr_gray_at_rd));

  assign written_seen = wr_ptr_at_rd;

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) begin
      rd_ptr       <= '0;
      rd_ptr_step  <= (ADDR_BITS+1)'(1);
      rd_gray_out  <= '0;
      rd_gray_step <= to_gray((ADDR_BITS+1)'(1));
      wr_ptr_at_rd <= '0;
    end else begin
      wr_ptr_at_rd <= from_gray(wr_gray_at_rd);
      if (advance) begin
        rd_ptr       <= rd_ptr_step;
        rd_ptr_step  <= rd_ptr_step + 1'b1;
        rd_gray_out  <= rd_gray_step;
        rd_gray_step <= to_gray(rd_ptr_step + 1'b1);
      end
    end

  if (AHEAD) begin : g_ahead
    // rd_valid is registered from the pointers it will compare, so a pop starts from a register.
    // Block RAM reads the head again every cycle from the next read address, and distributed RAM
    // reads it from the pointer itself, so rd_data is valid with rd_valid in both.
    logic [ADDR_BITS:0] rd_gray_after;

    assign advance       = rd_valid & rd_ready;
    assign rd_gray_after = advance ? rd_gray_step : rd_gray_out;

    if (STYLE == "distributed") begin : g_distributed
      assign rd_data = memory[rd_ptr[ADDR_BITS-1:0]];
    end else begin : g_block
      logic [ADDR_BITS-1:0] rd_address_next;
      assign rd_address_next = advance ? rd_ptr_step[ADDR_BITS-1:0] : rd_ptr[ADDR_BITS-1:0];
      always_ff @(posedge rd_clk)
        rd_data <= memory[rd_address_next];
    end

    always_ff @(posedge rd_clk or posedge rd_reset)
      if (rd_reset) begin
        rd_valid <= 1'b0;
        rd_level <= '0;
      end else begin
        rd_valid <= wr_alive & (rd_gray_after != wr_gray_at_rd);
        rd_level <= {1'b0, wr_ptr_at_rd - rd_ptr};
      end

  end else begin : g_staged
    // Two registers follow the RAM, so the read enable is a single gate from rd_ready.
    logic             stage_valid, out_valid, out_take, stage_move, filled;
    logic [WIDTH-1:0] stage_data;

    assign out_take   = ~out_valid | rd_ready;
    assign stage_move = stage_valid & out_take;
    assign advance    = wr_alive & filled & (~stage_valid | stage_move);
    assign rd_valid   = out_valid;

    always_ff @(posedge rd_clk)
      if (advance) stage_data <= memory[rd_ptr[ADDR_BITS-1:0]];

    always_ff @(posedge rd_clk or posedge rd_reset)
      if (rd_reset) begin
        filled      <= 1'b0;
        stage_valid <= 1'b0;
        out_valid   <= 1'b0;
        rd_data     <= '0;
        rd_level    <= '0;
      end else begin
        filled      <= advance ? (rd_gray_step != wr_gray_at_rd) : (rd_gray_out != wr_gray_at_rd);
        rd_level    <= {1'b0, wr_ptr_at_rd - rd_ptr} + {{ADDR_BITS+1{1'b0}}, stage_valid}
                     + {{ADDR_BITS+1{1'b0}}, out_valid};
        stage_valid <= advance | (stage_valid & ~stage_move);
        out_valid   <= stage_move | (out_valid & ~rd_ready);
        if (stage_move) rd_data <= stage_data;
      end
  end

endmodule
