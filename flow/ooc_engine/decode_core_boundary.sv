// Registered stand-in for the decode core, timing the engine's own paths up to the core's ports.
/* verilator lint_off DECLFILENAME */
module decode_core
  import hi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stream_start,
  input  logic [1:0]            wrapper,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_data,
  input  logic [3:0]            in_bytes,
  input  logic                  input_final,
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
  input  context_pkg::decode_ctx_request_t  ctx_request,
  output context_pkg::decode_ctx_response_t ctx_response
);

  // Every input ends at a flip-flop and every output starts at one, as the
  // real core's ports are registered. The outputs are a shift register fed
  // by the inputs so that synthesis keeps all of them.
  localparam int WIDTH = 1 + TOKEN_BITS + 1 + 64 + 1 + 1 + 5 + 1 + 1 + 8 + 1 + 1 + 1
                         + $bits(context_pkg::decode_ctx_response_t);

  logic [WIDTH-1:0] chain;
  logic             sample;

  always_ff @(posedge clk) begin
    sample <= ^{stream_start, wrapper, in_valid, in_data, in_bytes, input_final, tok_ready, flush, ctx_request};
    chain  <= rst ? '0 : {chain[WIDTH-2:0], sample};
  end

  assign {in_ready, tok, tok_valid, trailer, trailer_valid, check_valid, leftover_bytes, done, starved,
          error_code, error_valid, block_start, table_ready, ctx_response} = chain;

endmodule
