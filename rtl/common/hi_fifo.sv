// First-word-fall-through FIFO, read through the RAM's read register and one output register, or straight from LUT RAM.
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
  logic        push, read_issue;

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
    logic             pop;

    assign out_valid  = ram_filled;
    assign out_data   = memory[read_pointer[AW-1:0]];
    assign pop        = out_valid && out_ready;
    assign read_issue = pop;
    assign empty      = !out_valid;

    always_ff @(posedge clk)
      if (push) memory[write_pointer[AW-1:0]] <= in_data;

  end else begin : g_buffered
    // OUTPUT REGISTER
    // The RAM's read register holds the next word and one register behind it
    // drives out_data, so the RAM's clock-to-out stays off the output. A word
    // is read whenever the read register is free or hands its word on.
    logic             held, head_valid, hand_on;
    logic [WIDTH-1:0] ram_data, head;

    assign out_valid  = head_valid;
    assign out_data   = head;
    assign hand_on    = held && (!head_valid || out_ready);
    assign read_issue = ram_filled && (!held || hand_on);
    assign empty      = !ram_filled && !held && !head_valid;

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
        held       <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        held       <= read_issue || (held && !hand_on);
        head_valid <= hand_on || (head_valid && !out_ready);
      end
    end

    always_ff @(posedge clk)
      if (hand_on) head <= ram_data;
  end

endmodule
