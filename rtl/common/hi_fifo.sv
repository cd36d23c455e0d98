// First-word-fall-through FIFO, read through two output registers or straight from LUT RAM.
module hi_fifo #(
  parameter int    WIDTH = 8,
  parameter int    DEPTH = 512,       // power of two
  parameter bit    AHEAD = 1'b0,      // out_data is the head word of the RAM itself
  parameter string STYLE = "block"    // "block" for EBR, "distributed" for LUT RAM
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,   // empties the FIFO at once

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [WIDTH-1:0]       in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data,

  output logic [$clog2(DEPTH):0] ram_count, // words in the RAM
  output logic [$clog2(DEPTH):0] ram_free,  // free RAM words
  output logic                   empty      // nothing held anywhere
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0] write_pointer, read_pointer;
  logic        ram_filled;
  logic        push, pop, read_issue;

  // The count never exceeds DEPTH, so its top bit alone flags a full RAM.
  assign ram_count  = write_pointer - read_pointer;
  assign ram_free   = (AW+1)'(DEPTH) - ram_count;
  assign ram_filled = write_pointer != read_pointer;
  assign in_ready   = !rst && !ram_count[AW];
  assign push       = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (read_issue) read_pointer <= read_pointer + 1'b1;
    end
  end

  if (AHEAD) begin : g_ahead
    if (STYLE != "distributed") begin : unsupported
      $error("hi_fifo reads ahead from distributed RAM only");
    end

    (* ram_style = STYLE *)
    logic [WIDTH-1:0] memory [DEPTH];

    assign out_valid  = ram_filled;
    assign out_data   = memory[read_pointer[AW-1:0]];
    assign pop        = out_valid && out_ready;
    assign read_issue = pop;
    assign empty      = !out_valid;

    always_ff @(posedge clk)
      if (push) memory[write_pointer[AW-1:0]] <= in_data;

  end else begin : g_buffered
    // OUTPUT BUFFER
    // Two words are buffered after the RAM so that its read latency costs no
    // throughput. A read is issued only when the buffer is sure to have room.
    logic             read_pending;
    logic [1:0]       buffer_count;
    logic [WIDTH-1:0] buffer [2];
    logic [WIDTH-1:0] ram_data;

    assign out_valid  = buffer_count != 0;
    assign out_data   = buffer[0];
    assign pop        = out_valid && out_ready;
    assign read_issue = ram_filled &&
                        ({1'b0, buffer_count} + {2'b0, read_pending} - {2'b0, pop}) < 3'd2;
    assign empty      = !ram_filled && !read_pending && buffer_count == 0;

    hi_ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .STYLE(STYLE)) ram (
      .clk,
      .write_enable  (push),
      .write_address (write_pointer[AW-1:0]),
      .write_data    (in_data),
      .read_enable   (read_issue),
      .read_address  (read_pointer[AW-1:0]),
      .read_data     (ram_data)
    );

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        read_pending <= 1'b0;
        buffer_count <= '0;
      end else begin
        read_pending <= read_issue;
        buffer_count <= buffer_count + {1'b0, read_pending} - {1'b0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        buffer[0] <= (buffer_count == 2'd2) ? buffer[1] : ram_data;
        if (buffer_count == 2'd2 && read_pending) buffer[1] <= ram_data;
      end else if (read_pending) begin
        if (buffer_count == 2'd0) buffer[0] <= ram_data;
        else                      buffer[1] <= ram_data;
      end
    end
  end

endmodule
