// Replay stand-in for the decode core, emitting tokens decoded ahead of time in software.
module decode_core
  import hi_pkg::*;
#(
  parameter int PROGRAM_WORDS = 1 << 20
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stream_start,
  input  logic [1:0]            wrapper,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           in_data,
  input  logic                  input_final,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [3:0]            in_bytes,
  output logic                  tok_valid,
  input  logic                  tok_ready,
  output logic [TOKEN_BITS-1:0] tok,
  output logic                  trailer_valid,
  output logic [63:0]           trailer,
  output logic                  check_valid,
  output logic                  done,
  output logic [4:0]            leftover_bytes,
  output logic                  starved,
  output logic                  error_valid,
  output logic [7:0]            error_code,
  input  logic                  flush,
  output logic                  block_start,
  output logic                  table_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_pkg::decode_ctx_request_t ctx_request,   // variant B only
  /* verilator lint_on UNUSEDSIGNAL */
  output context_pkg::decode_ctx_response_t ctx_response
);

  assign ctx_response = '0;

  // RECORDS
  // Bits 127:124 give the kind, 123:92 the position and 91:0 the payload.
  // A token is ready once its last bit has arrived, the trailer once its last
  // byte has, and an error once the bit that exposes it has.
  localparam logic [3:0] R_TOKEN  = 4'd1;
  localparam logic [3:0] R_FINAL  = 4'd2;
  localparam logic [3:0] R_ERROR  = 4'd3;
  localparam logic [3:0] R_STREAM = 4'd4;

  logic [127:0] program_words [PROGRAM_WORDS];
  initial begin
    string file;
    if (!$value$plusargs("program=%s", file)) $fatal(1, "no +program for the decode core stand-in");
    $readmemh(file, program_words);
  end

  int unsigned next_record;
  logic        check_given;
  int unsigned stream_record;
  longint      bytes_in;
  logic        active;
  logic        stopped;

  logic [TOKEN_BITS-1:0] fifo [$];
  int                    queued;       // queue size and head as of the last edge
  logic [TOKEN_BITS-1:0] head;

  logic [127:0] record;
  logic [3:0]   record_kind;
  longint       record_position;
  assign record          = program_words[next_record];
  assign record_kind     = record[127:124];
  assign record_position = longint'(record[123:92]);

  // The queue changes in blocking steps, so the outputs are taken from
  // registers to avoid a race with the copier on the same edge.
  assign tok_valid   = queued != 0;
  assign tok         = head;
  logic need_input;

  always_comb
    case (record_kind)
      R_TOKEN: need_input = bytes_in * 8 < record_position + 64;
      R_FINAL: need_input = bytes_in < record_position;
      R_ERROR: need_input = bytes_in * 8 < record_position;
      default: need_input = 1'b0;
    endcase

  assign in_ready    = !rst && active && !stopped && !done && queued < 12 && need_input;
  assign starved     = active && !stopped && !done && queued == 0 &&
                       (record_kind == R_TOKEN || record_kind == R_FINAL || record_kind == R_ERROR) &&
                       ((record_kind == R_FINAL) ? bytes_in < record_position : bytes_in * 8 < record_position);
  assign block_start = 1'b0;
  assign table_ready = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      stopped       <= 1'b0;
      done          <= 1'b0;
      trailer_valid <= 1'b0;
      check_valid   <= 1'b0;
      check_given   <= 1'b0;
      error_valid   <= 1'b0;
      stream_record <= 0;
      next_record   <= 0;
      fifo.delete();
    end else if (stream_start) begin
      automatic int unsigned index = stream_record;
      while (index < PROGRAM_WORDS && program_words[index][127:124] != R_STREAM) index++;
      stream_record <= index + 1;
      next_record   <= index + 1;
      active        <= 1'b1;
      stopped       <= 1'b0;
      done          <= 1'b0;
      trailer_valid <= 1'b0;
      check_valid   <= 1'b0;
      check_given   <= 1'b0;
      error_valid   <= 1'b0;
      bytes_in      <= 0;
      fifo.delete();
    end else if (flush) begin
      stopped     <= 1'b1;
      check_valid <= 1'b0;
      error_valid <= 1'b0;
      fifo.delete();
    end else if (active) begin
      check_valid <= 1'b0;
      if (tok_valid && tok_ready) fifo.pop_front();
      if (in_valid && in_ready) bytes_in <= bytes_in + longint'(in_bytes);

      if (!stopped && !done) begin
        case (record_kind)
          R_TOKEN:
            if (bytes_in * 8 >= record_position && fifo.size() < 16) begin
              fifo.push_back(record[TOKEN_BITS-1:0]);
              next_record <= next_record + 1;
            end
          // The gzip CRC word is handed over on its own, a cycle or more
          // ahead of ISIZE, with the bytes behind it as the leftover.
          R_FINAL:
            if (wrapper == WRAP_GZIP && !check_given && bytes_in >= record_position - 4) begin
              check_valid    <= 1'b1;
              check_given    <= 1'b1;
              trailer        <= {32'd0, record[31:0]};
              leftover_bytes <= 5'(bytes_in - (record_position - 4));
            end else if (bytes_in >= record_position) begin
              trailer_valid  <= 1'b1;
              check_valid    <= !check_given && wrapper != WRAP_RAW;
              trailer        <= record[63:0];
              done           <= 1'b1;
              leftover_bytes <= 5'(bytes_in - record_position);
            end
          R_ERROR:
            if (bytes_in * 8 >= record_position) begin
              error_valid <= 1'b1;
              error_code  <= record[7:0];
              stopped     <= 1'b1;
            end
          default: ;
        endcase
      end
    end

    queued <= fifo.size();
    head   <= (fifo.size() != 0) ? fifo[0] : '0;
  end

endmodule
