// One decompression engine: stream framing, decode core and history copier.
module engine
  import hi_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE_ID = 0,            // kept for the dispatcher's instances
  /* verilator lint_on UNUSEDPARAM */
  parameter bit CONTEXT   = 1'b0          // the context port of variant B
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           job_valid,
  output logic           job_ready,
  input  logic           job_start,
  input  logic           job_end,
  input  logic [1:0]     job_wrapper,
  input  logic [23:0]    job_length,
  input  logic [31:0]    job_out_limit,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [63:0]    in_data,
  input  logic [3:0]     in_bytes,
  output logic [12:0]    in_room,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [127:0]   out_data,
  output logic [4:0]     out_bytes,
  output logic           out_last,

  output logic           st_valid,
  input  logic           st_ready,
  output engine_status_t st,

  input  logic           abort_valid,
  input  logic [7:0]     abort_code,
  output logic           busy,

  // CONTEXT PORT
  input  logic           ctx_save,
  input  logic           ctx_restore,
  input  logic           ctx_poison,
  output logic           ctx_busy,
  output logic           ctx_failed,
  output logic [12:0]    ctx_window_beats,
  output logic           ctx_out_valid,
  input  logic           ctx_out_ready,
  output logic [63:0]    ctx_out_data,
  input  logic           ctx_in_valid,
  output logic           ctx_in_ready,
  input  logic [63:0]    ctx_in_data
);

  // LOCAL RESET
  // The units run from a registered copy of the reset, which keeps the reset
  // net from the core off the decode loop. Every handshake port is closed
  // while either copy is asserted, so no transfer meets a unit in reset.
  /* verilator lint_off PROCASSINIT */
  logic        rst_local = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic        port_closed;

  always_ff @(posedge clk) rst_local <= rst;
  assign port_closed = rst || rst_local;

  // FRAMING PORTS
  logic        framing_job_ready, framing_in_ready;
  logic        framing_out_valid, framing_out_ready;
  logic        framing_st_valid, framing_st_ready;

  assign job_ready         = framing_job_ready && !port_closed;
  assign in_ready          = framing_in_ready && !port_closed;
  assign out_valid         = framing_out_valid && !port_closed;
  assign framing_out_ready = out_ready && !port_closed;
  assign st_valid          = framing_st_valid && !port_closed;
  assign framing_st_ready  = st_ready && !port_closed;

  // FRAMING TO CORE
  logic        core_stream_start;
  logic [1:0]  core_wrapper;
  logic        core_in_valid, core_in_ready;
  logic [63:0] core_in_data;
  logic [3:0]  core_in_bytes;
  logic        core_input_final;
  logic        core_check_valid;
  logic [63:0] core_trailer;
  logic        core_done;
  logic [4:0]  core_leftover;
  logic        core_starved;
  logic        core_error_valid;
  logic [7:0]  core_error_code;
  logic        core_flush;

  // CORE TO COPIER
  logic                  tok_valid, tok_ready;
  logic [TOKEN_BITS-1:0] tok;
  logic                  copier_tok_valid, copier_tok_ready;
  logic [TOKEN_BITS-1:0] copier_tok;

  // CONTEXT
  logic                              hold, clear;
  context_pkg::framing_context_t     framing_state, framing_load_state;
  logic                              framing_load, framing_poison;
  logic                              ctx_load_past_end, ctx_load_check_held;
  context_pkg::decode_ctx_request_t  decode_request;
  context_pkg::decode_ctx_response_t decode_response;
  logic [15:0]                       window_fill;
  logic                              window_save, window_valid, window_ready;
  logic [63:0]                       window_data;
  logic                              replay_valid, replay_ready;
  logic [TOKEN_BITS-1:0]             replay_token;
  logic                              copier_out_valid, copier_out_ready;

  // COPIER TO FRAMING
  logic        copy_stream_start, copy_flush;
  logic        copy_valid, copy_ready;
  logic [63:0] copy_data;
  logic [2:0]  copy_lane;
  logic [3:0]  copy_count;
  logic        copy_end;
  logic        copy_error_valid;
  logic [7:0]  copy_error_code;
  logic        copy_idle;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        block_start, table_ready;   // for statistics, not used here
  logic        core_trailer_valid;         // framing reads the words from core_trailer
  /* verilator lint_on UNUSEDSIGNAL */

  stream_framing framing (
    .clk,
    .rst            (rst_local),
    .rst_early      (rst),
    .job_valid      (job_valid && !port_closed),
    .job_ready      (framing_job_ready),
    .job_start,
    .job_end,
    .job_wrapper,
    .job_length,
    .job_out_limit,
    .in_valid       (in_valid && !port_closed),
    .in_ready       (framing_in_ready),
    .in_data,
    .in_bytes,
    .in_room,
    .out_valid      (framing_out_valid),
    .out_ready      (framing_out_ready),
    .out_data,
    .out_bytes,
    .out_last,
    .st_valid       (framing_st_valid),
    .st_ready       (framing_st_ready),
    .st,
    .abort_valid,
    .abort_code,
    .busy,
    .core_stream_start,
    .core_wrapper,
    .core_in_valid,
    .core_in_ready,
    .core_in_data,
    .core_in_bytes,
    .core_input_final,
    .core_tok_valid     (tok_valid),
    .core_check_valid,
    .core_trailer,
    .core_done,
    .core_leftover,
    .core_starved,
    .core_error_valid,
    .core_error_code,
    .core_flush,
    .copy_stream_start,
    .copy_flush,
    .copy_valid,
    .copy_ready,
    .copy_data,
    .copy_lane,
    .copy_count,
    .copy_end,
    .copy_error_valid,
    .copy_error_code,
    .copy_idle,
    .ctx_state      (framing_state),
    .ctx_load       (framing_load),
    .ctx_load_state (framing_load_state),
    .ctx_load_past_end,
    .ctx_load_check_held,
    .ctx_poison     (framing_poison)
  );

  decode_core core (
    .clk,
    .rst            (rst_local),
    .stream_start   (core_stream_start),
    .wrapper        (core_wrapper),
    .in_valid       (core_in_valid),
    .in_ready       (core_in_ready),
    .in_data        (core_in_data),
    .in_bytes       (core_in_bytes),
    .input_final    (core_input_final),
    .tok_valid,
    .tok_ready,
    .tok,
    .trailer_valid  (core_trailer_valid),
    .trailer        (core_trailer),
    .check_valid    (core_check_valid),
    .done           (core_done),
    .leftover_bytes (core_leftover),
    .starved        (core_starved),
    .error_valid    (core_error_valid),
    .error_code     (core_error_code),
    .flush          (core_flush || clear),
    .block_start,
    .table_ready,
    .ctx_request    (decode_request),
    .ctx_response   (decode_response)
  );

  history_copier copier (
    .clk,
    .rst          (rst_local),
    .stream_start (copy_stream_start || clear),
    .flush        (copy_flush || clear),
    .tok_valid    (copier_tok_valid),
    .tok_ready    (copier_tok_ready),
    .tok          (copier_tok),
    .out_valid    (copier_out_valid),
    .out_ready    (copier_out_ready),
    .out_data     (copy_data),
    .out_lane     (copy_lane),
    .out_count    (copy_count),
    .out_end      (copy_end),
    .error_valid  (copy_error_valid),
    .error_code   (copy_error_code),
    .idle         (copy_idle),
    .save_start   (window_save),
    .save_valid   (window_valid),
    .save_ready   (window_ready),
    .save_data    (window_data),
    .fill         (window_fill)
  );

  // While the context port holds the engine, the copier takes the window's
  // bytes from the port and its output is dropped.
  assign copier_tok_valid = hold ? replay_valid : tok_valid;
  assign copier_tok       = hold ? replay_token : tok;
  assign tok_ready        = copier_tok_ready && !hold;
  assign replay_ready     = copier_tok_ready && hold;
  assign copy_valid       = copier_out_valid && !hold;
  assign copier_out_ready = copy_ready || hold;

  // A cut holds nothing in flight, so a core restored past the final block
  // has sent END through the copier, and framing takes it as seen.
  assign ctx_load_past_end   = decode_request.state.block inside {context_pkg::BLOCK_TRAILER, context_pkg::BLOCK_DONE};
  assign ctx_load_check_held = ctx_load_past_end && decode_request.state.trailer_part != 2'd0;

  // CONTEXT PORT
  if (CONTEXT) begin : g_context
    engine_context port (
      .clk,
      .rst            (rst_local),
      .save           (ctx_save),
      .restore        (ctx_restore),
      .poison         (ctx_poison),
      .busy           (ctx_busy),
      .failed         (ctx_failed),
      .window_beats   (ctx_window_beats),
      .out_valid      (ctx_out_valid),
      .out_ready      (ctx_out_ready),
      .out_data       (ctx_out_data),
      .in_valid       (ctx_in_valid),
      .in_ready       (ctx_in_ready),
      .in_data        (ctx_in_data),
      .hold,
      .clear,
      .framing_state,
      .framing_load,
      .framing_poison,
      .framing_load_state,
      .decode_request,
      .decode_response,
      .window_fill,
      .window_save,
      .window_valid,
      .window_ready,
      .window_data,
      .replay_valid,
      .replay_ready,
      .replay_token,
      .copier_idle    (copy_idle)
    );
  end else begin : g_no_context
    assign hold               = 1'b0;
    assign clear              = 1'b0;
    assign framing_load       = 1'b0;
    assign framing_poison     = 1'b0;
    assign framing_load_state = '0;
    assign decode_request     = '0;
    assign window_save        = 1'b0;
    assign window_ready       = 1'b0;
    assign replay_valid       = 1'b0;
    assign replay_token       = '0;
    assign ctx_busy           = 1'b0;
    assign ctx_failed         = 1'b0;
    assign ctx_window_beats   = '0;
    assign ctx_out_valid      = 1'b0;
    assign ctx_out_data       = '0;
    assign ctx_in_ready       = 1'b0;

    logic unused_context;
    assign unused_context = ctx_save ^ ctx_restore ^ ctx_poison ^ ctx_out_ready ^ ctx_in_valid ^
                            (^ctx_in_data) ^ (^framing_state) ^ (^window_fill) ^ window_valid ^
                            (^window_data) ^ replay_ready ^ (^decode_response);
  end

endmodule
