// Gray-coded crossing FIFO between the core and sdram clocks, show-ahead on the read side.
module sdram_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 32,
  parameter string RAM_STYLE = "block"       // or "distributed"
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [$clog2(DEPTH):0] read_seen,      // entries read so far, mod 2 DEPTH

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [$clog2(DEPTH):0] written_seen    // entries written so far, mod 2 DEPTH
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);   // a tree per bit, not a chain
    return value;
  endfunction

  // RESETS
  // Either domain's reset is applied to both sides at once and released on
  // each side by its own clock, so the two pointers never disagree after a
  // one-sided reset.
  logic any_rst;
  logic [1:0] wr_rst_pipe;
  logic       rd_rst_hold;            // rd_valid is the second stage
  logic       wr_side_rst;

  assign any_rst = wr_rst | rd_rst;

  always_ff @(posedge wr_clk or posedge any_rst)
    if (any_rst) wr_rst_pipe <= 2'b11;
    else         wr_rst_pipe <= {wr_rst_pipe[0], 1'b0};

  always_ff @(posedge rd_clk or posedge any_rst)
    if (any_rst) rd_rst_hold <= 1'b1;
    else         rd_rst_hold <= 1'b0;

  assign wr_side_rst = wr_rst_pipe[1];

  // STORAGE
  (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] mem [DEPTH];

  // POINTERS
  // The synchronized gray pointer is converted to binary in a register of
  // its own, which keeps the conversion out of the flag and address paths.
  logic [AW:0] wr_ptr, wr_ptr_plus, wr_gray, rd_gray_meta, rd_gray_sync, rd_ptr_wr;
  logic [AW:0] rd_ptr, rd_ptr_plus, rd_gray, wr_gray_meta, wr_gray_sync, wr_ptr_rd;
  logic        push, pop;

  // WRITE SIDE
  assign wr_ready = !wr_side_rst && wr_ptr != {~rd_ptr_wr[AW], rd_ptr_wr[AW-1:0]};
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk)
    if (push) mem[wr_ptr[AW-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge any_rst)
    if (any_rst) begin
      wr_ptr       <= '0;
      wr_ptr_plus  <= (AW+1)'(1);
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_ptr_wr    <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_ptr_wr    <= from_gray(rd_gray_sync);
      if (push) begin
        wr_ptr      <= wr_ptr_plus;
        wr_ptr_plus <= wr_ptr_plus + 1'b1;
        wr_gray     <= to_gray(wr_ptr_plus);
      end
    end

  // READ SIDE
  // rd_valid is registered from the pointers it will compare, so that a
  // pop starts from a register. Block RAM reads the head again every cycle
  // from the next read address, and distributed RAM reads it from the
  // pointer itself, so rd_data is valid with rd_valid in both.
  logic [AW:0] wr_ptr_rd_next, rd_ptr_after;

  assign read_seen      = rd_ptr_wr;
  assign written_seen   = wr_ptr_rd;
  assign pop            = rd_valid && rd_ready;
  assign rd_ptr_after   = pop ? rd_ptr_plus : rd_ptr;
  assign wr_ptr_rd_next = from_gray(wr_gray_sync);

  if (RAM_STYLE == "distributed") begin : g_distributed
    assign rd_data = mem[rd_ptr[AW-1:0]];
  end else begin : g_block
    logic [AW-1:0] rd_ptr_next;
    assign rd_ptr_next = rd_ptr_after[AW-1:0];
    always_ff @(posedge rd_clk)
      rd_data <= mem[rd_ptr_next];
  end

  always_ff @(posedge rd_clk or posedge any_rst)
    if (any_rst) begin
      rd_ptr       <= '0;
      rd_ptr_plus  <= (AW+1)'(1);
      rd_gray      <= '0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_ptr_rd    <= '0;
      rd_valid     <= 1'b0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_ptr_rd    <= wr_ptr_rd_next;
      rd_valid     <= !rd_rst_hold && rd_ptr_after != wr_ptr_rd_next;
      if (pop) begin
        rd_ptr      <= rd_ptr_plus;
        rd_ptr_plus <= rd_ptr_plus + 1'b1;
        rd_gray     <= to_gray(rd_ptr_plus);
      end
    end

endmodule
