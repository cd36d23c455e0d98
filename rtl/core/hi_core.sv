// Core top: dispatcher, link sequencing, statistics and the engines.
module hi_core #(
  parameter int VARIANT       = 0,
  parameter int ACK_CYCLES    = 360,    // 4 us at 90 MHz
  parameter int REPLAY_CYCLES = 1800,   // 20 us
  parameter int CREDIT_REPEAT = 5760    // 64 us
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [7:0]   core_epoch,

  // INBOUND FRAMES
  input  logic         rxf_valid,
  output logic         rxf_ready,
  input  logic [63:0]  rxf_data,
  input  logic         rxf_first,
  input  logic         rxf_last,
  input  logic [3:0]   rxf_bytes,
  input  logic         rx_up,
  input  logic         rx_lost,
  input  logic         rx_crc_error,

  // OUTBOUND FRAMES
  output logic         txf_valid,
  input  logic         txf_ready,
  output logic [127:0] txf_data,
  output logic         txf_first,
  output logic         txf_last,
  output logic [4:0]   txf_bytes,
  output logic         tx_replay_valid,
  output logic [15:0]  tx_replay_seq,
  output logic [15:0]  tx_release_seq,
  output logic         tx_retain_clear,
  input  logic         tx_up,
  input  logic         tx_retain_lost,

  // DESCRIPTOR LOG
  output logic         log_valid,
  input  logic         log_ready,
  output logic [255:0] log_data,

  // REGISTERS
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq,

  // CONTEXT PATH
  output logic         ctx_cmd_valid,
  input  logic         ctx_cmd_ready,
  output logic         ctx_cmd_write,
  output logic [20:0]  ctx_cmd_addr,
  output logic [12:0]  ctx_cmd_beats,
  output logic         ctx_wr_valid,
  input  logic         ctx_wr_ready,
  output logic [63:0]  ctx_wr_data,
  input  logic         ctx_rd_valid,
  output logic         ctx_rd_ready,
  input  logic [63:0]  ctx_rd_data,
  input  logic         ctx_lost
);

  import core_pkg::*;

  localparam int ENGINES = VARIANT == hi_pkg::VARIANT_A ? 4 : 3;
  localparam bit CONTEXT = VARIANT == hi_pkg::VARIANT_B;

  logic clk;
  assign clk = core_clk;

  // RESETS
  // The link state survives a peer LINK_RESET, the job state does not.
  // Both resets start asserted from configuration, so no engine runs in the
  // cycles before core_rst has been sampled.
  /* verilator lint_off PROCASSINIT */
  logic       rst = 1'b1;
  logic       job_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic       flush;
  logic [2:0] flush_count;

  always_ff @(posedge clk) begin
    rst <= core_rst;
    if (core_rst)
      flush_count <= '0;
    else if (flush)
      flush_count <= 3'd4;
    else if (flush_count != 3'd0)
      flush_count <= flush_count - 1'b1;
    job_rst <= core_rst || rst || flush || flush_count != 3'd0;
  end

  // PORT REGISTERS
  logic        rx_up_q, rx_crc_error_q;
  logic        tx_up_q, tx_retain_lost_q;
  logic        reg_req_q, reg_write_q;
  logic [15:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [7:0]  epoch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_up_q          <= 1'b0;
      rx_crc_error_q   <= 1'b0;
      tx_up_q          <= 1'b0;
      tx_retain_lost_q <= 1'b0;
    end else begin
      rx_up_q          <= rx_up;
      rx_crc_error_q   <= rx_crc_error;
      tx_up_q          <= tx_up;
      tx_retain_lost_q <= tx_retain_lost;
    end
    epoch_q      <= core_epoch;
    reg_req_q    <= reg_req && !core_rst;
    reg_write_q  <= reg_write;
    reg_addr_q   <= reg_addr;
    reg_wdata_q  <= reg_wdata;
  end

  // The loss pulse is registered straight from the ports, a cycle after
  // rx_lost or the fall of rx_up, because it fans out to every unit.
  logic cut;

  always_ff @(posedge clk)
    if (rst)
      cut <= 1'b0;
    else
      cut <= rx_lost || (rx_up_q && !rx_up);

  // INBOUND SLICE
  logic        rx_valid, rx_ready, rx_first, rx_last;
  logic [63:0] rx_data;
  logic [3:0]  rx_bytes;

  core_slice #(.WIDTH(70)) rx_slice (
    .clk, .rst, .clear(core_rst),
    .in_valid(rxf_valid), .in_ready(rxf_ready),
    .in_data({rxf_first, rxf_last, rxf_bytes, rxf_data}),
    .out_valid(rx_valid), .out_ready(rx_ready),
    .out_data({rx_first, rx_last, rx_bytes, rx_data})
  );

  // LINK SEQUENCING
  logic        hdr_valid, hdr_ack_valid, hdr_nak;
  logic [15:0] hdr_ack;
  logic        frame_taken, frame_gap;
  logic [9:0]  frame_bytes;
  logic        credit_valid;
  logic [31:0] credit_count;
  logic        ctrl_valid;
  logic [7:0]  ctrl_op;
  logic [15:0] ctrl_arg;
  logic        tx_header, tx_sequenced, tx_data, tx_ack_carried, tx_nak_carried;
  logic [15:0] tx_ack_field;
  logic        tx_ctrl_done;
  logic [7:0]  tx_ctrl_op;
  logic [15:0] expected, acknowledge, next_seq, last_ack;
  logic        link_up, data_credit_ok, resync_wait, release_settled;
  logic        ack_req, nak_req, ctrl_req;
  logic [7:0]  ctrl_req_op, ctrl_req_byte1;
  logic [15:0] ctrl_req_arg;
  logic        void_event;
  logic [15:0] void_first, void_end;
  logic        peer_reset;

  link_seq #(
    .ACK_CYCLES(ACK_CYCLES), .REPLAY_CYCLES(REPLAY_CYCLES)
  ) sequencing (
    .clk, .rst, .epoch(epoch_q),
    .hdr_valid, .hdr_ack_valid, .hdr_nak, .hdr_ack,
    .frame_taken, .frame_bytes, .frame_gap,
    .crc_error(rx_crc_error_q),
    .credit_valid, .credit_count,
    .ctrl_valid, .ctrl_op, .ctrl_arg,
    .tx_header, .tx_sequenced, .tx_data, .tx_ack_carried, .tx_nak_carried, .tx_ack_field,
    .tx_ctrl_done, .tx_ctrl_op,
    .tx_retain_lost(tx_retain_lost_q), .release_settled,
    .expected, .acknowledge, .next_seq, .last_ack, .link_up, .data_credit_ok, .resync_wait,
    .ack_req, .nak_req, .ctrl_req, .ctrl_req_op, .ctrl_req_byte1, .ctrl_req_arg,
    .tx_replay_valid, .tx_replay_seq, .tx_release_seq,
    .peer_reset, .flush, .retain_event(void_event), .void_first, .void_end
  );

  // INBOUND PARSER
  logic                     desc_valid, desc_ready, desc_short;
  logic [7:0]               desc_tag;
  logic [127:0]             desc_data;
  logic [ENGINES-1:0]       route_open;
  logic [ENGINES-1:0][7:0]  route_tag;
  logic [ENGINES-1:0]       beat_valid, beat_ready;
  logic [63:0]              beat_data;
  logic [3:0]               beat_bytes;
  logic                     beat_last;

  dispatch_rx #(.ENGINES(ENGINES)) inbound (
    .clk, .rst(job_rst), .cut,
    .in_valid(rx_valid), .in_ready(rx_ready), .in_data(rx_data),
    .in_first(rx_first), .in_last(rx_last), .in_bytes(rx_bytes),
    .link_up, .expected,
    .hdr_valid, .hdr_ack_valid, .hdr_nak, .hdr_ack,
    .frame_taken, .frame_bytes, .frame_gap,
    .credit_valid, .credit_count,
    .ctrl_valid, .ctrl_op, .ctrl_arg,
    .desc_valid, .desc_ready, .desc_tag, .desc_data, .desc_short,
    .route_open, .route_tag,
    .beat_valid, .beat_ready, .beat_data, .beat_bytes, .beat_last
  );

  // JOB CONTROLLER
  logic [ENGINES-1:0]       can_take, broken, push_valid, set_broken, bound;
  logic [ENGINES-1:0][7:0]  bound_stream;
  logic [7:0]               push_tag;
  job_desc_t                push_desc;
  logic                     store_room, end_valid, end_ready, end_release, end_unbind;
  logic [255:0]             end_record;
  logic [1:0]               end_engine;
  logic                     release_valid, release_ready;
  logic [7:0]               release_tag;
  logic                     unbind_valid, unbind_ready;
  logic [1:0]               unbind_engine;
  logic [8:0]               open_jobs;
  logic                     unused_control_busy;

  // context manager requests, variant B
  logic [ENGINES-1:0]       engine_idle, swap_busy, clear_broken;
  logic                     save_done;
  logic                     bind_valid, bind_ready, bind_start, bind_evict, bind_evict_failed;
  logic [7:0]               bind_stream, bind_evict_stream;
  logic [1:0]               bind_engine, bind_answer;
  logic                     ctx_release_valid, ctx_release_ready;
  logic [7:0]               ctx_release_stream;

  dispatch_ctrl #(.ENGINES(ENGINES), .CONTEXT(CONTEXT)) control (
    .clk, .rst(job_rst), .busy(unused_control_busy),
    .desc_valid, .desc_ready, .desc_tag, .desc_data, .desc_short, .release_settled,
    .cut,
    .can_take, .broken, .push_valid, .push_tag, .push_desc, .set_broken, .bound, .bound_stream,
    .store_room, .end_valid, .end_ready, .end_record, .end_release, .end_unbind, .end_engine,
    .release_valid, .release_ready, .release_tag,
    .unbind_valid, .unbind_ready, .unbind_engine,
    .open_jobs,
    .engine_idle, .swap_busy, .save_done, .clear_broken,
    .ctx_bind_valid(bind_valid), .ctx_bind_ready(bind_ready), .ctx_bind_stream(bind_stream),
    .ctx_bind_engine(bind_engine), .ctx_bind_start(bind_start), .ctx_bind_evict(bind_evict),
    .ctx_bind_evict_stream(bind_evict_stream), .ctx_bind_evict_failed(bind_evict_failed),
    .ctx_bind_answer(bind_answer),
    .ctx_release_valid, .ctx_release_ready, .ctx_release_stream
  );

  // ENGINES
  logic [ENGINES-1:0]         row_valid, row_ready;
  logic [ENGINES-1:0][8:0]    row_addr;
  logic [ENGINES-1:0][127:0]  row_data;
  logic [ENGINES-1:0]         frame_valid, frame_discard, frame_take, frame_free;
  logic [ENGINES-1:0][9:0]    frame_length;
  logic [ENGINES-1:0][7:0]    frame_tag;
  logic [ENGINES-1:0][8:0]    frame_base;
  logic                       frame_sent;
  logic [15:0]                frame_seq;
  logic [ENGINES-1:0]         credit_open, credit_changed;
  logic [ENGINES-1:0][7:0]    credit_tag;
  logic [ENGINES-1:0][15:0]   credit_granted;
  logic [ENGINES-1:0]         rec_valid, rec_taken, rec_has_data, rec_unbind;
  logic [ENGINES-1:0][255:0]  rec_data;
  logic [ENGINES-1:0][15:0]   rec_data_seq;
  logic [ENGINES-1:0]         sweep_hit;
  logic [ENGINES-1:0]         cut_break;
  logic [ENGINES-1:0]         in_valid, in_ready, out_valid, out_ready, engine_busy;
  logic [ENGINES-1:0][3:0]    in_bytes;
  logic [ENGINES-1:0][4:0]    out_bytes;
  logic [ENGINES-1:0][31:0]   engine_state;
  logic [ENGINES-1:0]         ctx_save, ctx_restore, ctx_poison, ctx_busy, ctx_failed;
  logic [ENGINES-1:0][12:0]   ctx_window_beats;
  logic [ENGINES-1:0]         ctx_out_valid, ctx_out_ready, ctx_in_valid, ctx_in_ready;
  logic [ENGINES-1:0][63:0]   ctx_out_data;
  logic [63:0]                ctx_in_data;

  for (genvar e = 0; e < ENGINES; e++) begin : lane
    logic         job_valid, job_ready, job_start, job_end;
    logic [1:0]   job_wrapper;
    logic [23:0]  job_length;
    logic [31:0]  job_out_limit;
    logic [63:0]  in_data;
    logic [12:0]  in_room;
    logic [127:0] out_data;
    logic         out_last;
    logic         st_valid, st_ready;
    hi_pkg::engine_status_t st;
    logic         abort_valid;
    logic [7:0]   abort_code;
    logic [1:0]   queue_count;

    dispatch_engine #(.ENGINE_ID(e)) port (
      .clk, .rst(job_rst),
      .can_take(can_take[e]), .push_valid(push_valid[e]), .push_tag, .push_desc,
      .set_broken(set_broken[e]), .clear_broken(clear_broken[e]), .broken(broken[e]),
      .job_valid, .job_ready, .job_start, .job_end, .job_wrapper, .job_length, .job_out_limit,
      .route_open(route_open[e]), .route_tag(route_tag[e]),
      .beat_valid(beat_valid[e]), .beat_ready(beat_ready[e]), .beat_data, .beat_bytes, .beat_last,
      .in_valid(in_valid[e]), .in_ready(in_ready[e]), .in_data, .in_bytes(in_bytes[e]), .in_room,
      .credit_open(credit_open[e]), .credit_tag(credit_tag[e]),
      .credit_granted(credit_granted[e]), .credit_changed(credit_changed[e]),
      .cut, .cut_break(cut_break[e]), .abort_valid, .abort_code,
      .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data, .out_bytes(out_bytes[e]), .out_last,
      .row_valid(row_valid[e]), .row_ready(row_ready[e]), .row_addr(row_addr[e]), .row_data(row_data[e]),
      .frame_valid(frame_valid[e]), .frame_length(frame_length[e]), .frame_tag(frame_tag[e]),
      .frame_discard(frame_discard[e]), .frame_base(frame_base[e]),
      .frame_take(frame_take[e]), .frame_sent, .frame_seq, .frame_free(frame_free[e]),
      .st_valid, .st_ready, .st,
      .rec_valid(rec_valid[e]), .rec_taken(rec_taken[e]), .rec_data(rec_data[e]),
      .rec_has_data(rec_has_data[e]), .rec_data_seq(rec_data_seq[e]), .rec_unbind(rec_unbind[e]),
      .void_event, .void_first, .void_end, .sweep_hit(sweep_hit[e]),
      .queue_count
    );

    engine #(.ENGINE_ID(e), .CONTEXT(CONTEXT)) decoder (
      .clk, .rst(job_rst),
      .job_valid, .job_ready, .job_start, .job_end, .job_wrapper, .job_length, .job_out_limit,
      .in_valid(in_valid[e]), .in_ready(in_ready[e]), .in_data, .in_bytes(in_bytes[e]), .in_room,
      .out_valid(out_valid[e]), .out_ready(out_ready[e]), .out_data, .out_bytes(out_bytes[e]), .out_last,
      .st_valid, .st_ready, .st,
      .abort_valid, .abort_code, .busy(engine_busy[e]),
      .ctx_save(ctx_save[e]), .ctx_restore(ctx_restore[e]), .ctx_poison(ctx_poison[e]),
      .ctx_busy(ctx_busy[e]), .ctx_failed(ctx_failed[e]), .ctx_window_beats(ctx_window_beats[e]),
      .ctx_out_valid(ctx_out_valid[e]), .ctx_out_ready(ctx_out_ready[e]), .ctx_out_data(ctx_out_data[e]),
      .ctx_in_valid(ctx_in_valid[e]), .ctx_in_ready(ctx_in_ready[e]), .ctx_in_data
    );

    assign engine_idle[e] = queue_count == 2'd0 && !engine_busy[e] && !ctx_busy[e];

    // the bound stream has no reset, so it reads zero while no stream is bound
    assign engine_state[e] = {16'd0, bound[e] ? bound_stream[e] : 8'd0, 2'd0, broken[e], credit_open[e],
                              queue_count, engine_busy[e], bound[e]};
  end

  // STATUS STORE
  logic         status_valid, status_taken;
  logic [7:0]   status_tag;
  logic [191:0] status_data;
  logic [15:0]  status_seq;
  logic         sweep_busy;
  logic         log_push, log_accept;
  logic [255:0] log_record;
  logic         job_done, job_failed;

  dispatch_status #(.ENGINES(ENGINES)) statuses (
    .clk, .rst(job_rst),
    .rec_valid, .rec_taken, .rec_data, .rec_has_data, .rec_data_seq, .rec_unbind,
    .store_room, .end_valid, .end_ready, .end_record, .end_release, .end_unbind, .end_engine,
    .last_ack, .next_seq,
    .status_valid, .status_tag, .status_data, .status_taken, .status_seq,
    .release_valid, .release_ready, .release_tag, .release_settled,
    .unbind_valid, .unbind_ready, .unbind_engine,
    .cut, .cut_break,
    .void_event, .void_first, .void_end, .sweep_hit, .sweep_busy,
    .log_valid(log_push), .log_data(log_record),
    .job_done, .job_failed
  );

  // LOG REGISTER
  // A full log port drops the record, so a status never waits for the descriptor store.
  assign log_accept = !log_valid || log_ready;

  always_ff @(posedge clk) begin
    if (rst || core_rst)
      log_valid <= 1'b0;
    else if (log_push && log_accept)
      log_valid <= 1'b1;
    else if (log_ready)
      log_valid <= 1'b0;
    if (log_push && log_accept)
      log_data <= log_record;
  end

  // OUTBOUND FRAMES
  logic         tx_valid, tx_ready, tx_first, tx_last;
  logic [127:0] tx_data_beat;
  logic [4:0]   tx_bytes;
  logic         tx_abort;

  // A tx reset and a peer LINK_RESET both drop the frame in hand. One
  // register carries both, to keep the abort off the status store's paths.
  always_ff @(posedge clk)
    tx_abort <= !rst && (tx_retain_lost || peer_reset);

  dispatch_tx #(.ENGINES(ENGINES), .CREDIT_REPEAT(CREDIT_REPEAT)) outbound (
    .clk, .rst, .flush(job_rst),
    .row_valid, .row_ready, .row_addr, .row_data,
    .frame_valid, .frame_length, .frame_tag, .frame_discard, .frame_base,
    .frame_take, .frame_sent, .frame_seq, .frame_free,
    .credit_open, .credit_tag, .credit_granted, .credit_changed,
    .status_valid, .status_tag, .status_data, .status_taken, .status_seq,
    .tx_up(tx_up_q), .tx_abort(tx_abort), .void_event, .link_up, .resync_wait, .sweep_busy,
    .expected, .acknowledge, .next_seq, .data_credit_ok,
    .ack_req, .nak_req, .ctrl_req, .ctrl_op(ctrl_req_op), .ctrl_byte1(ctrl_req_byte1),
    .ctrl_arg(ctrl_req_arg),
    .tx_header, .tx_sequenced, .tx_data, .tx_ack_carried, .tx_nak_carried, .tx_ack_field,
    .tx_ctrl_done, .tx_ctrl_op,
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data(tx_data_beat),
    .out_first(tx_first), .out_last(tx_last), .out_bytes(tx_bytes)
  );

  // The pulse itself clears the port register, so no beat of a frame cut by
  // the tx reset is offered after it.
  core_slice #(.WIDTH(135)) tx_slice (
    .clk, .rst, .clear(core_rst || tx_retain_lost || flush),
    .in_valid(tx_valid), .in_ready(tx_ready),
    .in_data({tx_first, tx_last, tx_bytes, tx_data_beat}),
    .out_valid(txf_valid), .out_ready(txf_ready),
    .out_data({txf_first, txf_last, txf_bytes, txf_data})
  );

  // The shell empties the retain buffer and the crossing three cycles after a
  // peer LINK_RESET is taken. The port register is empty by then, and job_rst
  // holds the builder until after the clear, so RESET_ACK is the first frame
  // to reach the retain buffer.
  always_ff @(posedge clk)
    tx_retain_clear <= !rst && flush;

  // STATISTICS
  logic [ENGINES-1:0] in_taken, out_taken;
  assign in_taken  = in_valid & in_ready;
  assign out_taken = out_valid & out_ready;

  // The registers leave reset with core_rst itself, so that an access in the
  // first cycle after the reset is answered.
  logic        stats_ack, ctx_reg_ack, ctx_range;
  logic [31:0] stats_rdata, ctx_reg_rdata;

  assign ctx_range = CONTEXT && reg_addr_q[15:8] == 8'h05;
  assign reg_ack   = stats_ack || ctx_reg_ack;
  assign reg_rdata = ctx_reg_ack ? ctx_reg_rdata : stats_rdata;

  stats #(.ENGINES(ENGINES)) counters (
    .clk, .rst(core_rst),
    .reg_req(reg_req_q && !ctx_range), .reg_write(reg_write_q), .reg_addr(reg_addr_q),
    .reg_ack(stats_ack), .reg_rdata(stats_rdata), .irq,
    .job_done, .job_failed, .open_jobs,
    .bytes_in_valid(in_taken), .bytes_in(in_bytes),
    .bytes_out_valid(out_taken), .bytes_out(out_bytes),
    .engine_busy, .engine_state
  );

  // CONTEXT MANAGER
  // Variant A keeps the context ports idle, and its engines have no context port.
  if (CONTEXT) begin : g_context
    context_mgr #(.ENGINES(ENGINES)) contexts (
      .clk, .rst, .clear(job_rst),
      .bind_valid, .bind_ready, .bind_stream, .bind_engine, .bind_start, .bind_evict,
      .bind_evict_stream, .bind_evict_failed, .bind_answer,
      .release_valid(ctx_release_valid), .release_ready(ctx_release_ready),
      .release_stream(ctx_release_stream),
      .swap_busy, .save_done,
      .engine_save(ctx_save), .engine_restore(ctx_restore), .engine_poison(ctx_poison),
      .engine_busy(ctx_busy), .engine_failed(ctx_failed), .engine_window_beats(ctx_window_beats),
      .engine_out_valid(ctx_out_valid), .engine_out_ready(ctx_out_ready),
      .engine_out_data(ctx_out_data),
      .engine_in_valid(ctx_in_valid), .engine_in_ready(ctx_in_ready), .engine_in_data(ctx_in_data),
      .ctx_cmd_valid, .ctx_cmd_ready, .ctx_cmd_write, .ctx_cmd_addr, .ctx_cmd_beats,
      .ctx_wr_valid, .ctx_wr_ready, .ctx_wr_data,
      .ctx_rd_valid, .ctx_rd_ready, .ctx_rd_data, .ctx_lost,
      .reg_req(reg_req_q && ctx_range), .reg_write(reg_write_q), .reg_addr(reg_addr_q),
      .reg_wdata(reg_wdata_q), .reg_ack(ctx_reg_ack), .reg_rdata(ctx_reg_rdata)
    );
  end else begin : g_no_context
    assign bind_ready        = 1'b0;
    assign bind_answer       = '0;
    assign ctx_release_ready = 1'b0;
    assign swap_busy         = '0;
    assign save_done         = 1'b0;
    assign ctx_save          = '0;
    assign ctx_restore       = '0;
    assign ctx_poison        = '0;
    assign ctx_out_ready     = '0;
    assign ctx_in_valid      = '0;
    assign ctx_in_data       = '0;
    assign ctx_reg_ack       = 1'b0;
    assign ctx_reg_rdata     = '0;

    always_ff @(posedge clk) begin
      ctx_cmd_valid <= 1'b0;
      ctx_cmd_write <= 1'b0;
      ctx_cmd_addr  <= '0;
      ctx_cmd_beats <= '0;
      ctx_wr_valid  <= 1'b0;
      ctx_wr_data   <= '0;
      ctx_rd_ready  <= 1'b0;
    end

    logic unused_context;
    assign unused_context = bind_valid ^ bind_start ^ bind_evict ^ bind_evict_failed ^ (^bind_stream) ^
                            (^bind_evict_stream) ^ (^bind_engine) ^ ctx_release_valid ^
                            (^ctx_release_stream) ^ (^engine_idle) ^ (^ctx_busy) ^ (^ctx_failed) ^
                            (^ctx_window_beats) ^ (^ctx_out_valid) ^ (^ctx_out_data) ^ (^ctx_in_ready) ^
                            ctx_cmd_ready ^ ctx_wr_ready ^ ctx_rd_valid ^ (^ctx_rd_data) ^ ctx_lost ^
                            (^reg_wdata_q);
  end

endmodule
