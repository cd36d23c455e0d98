// Context manager of variant B: stream table, context queue and the engines' swaps through SDRAM.
module context_mgr
  import context_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                      clk,
  input  logic                      rst,            // core reset, the SDRAM path starts afresh
  input  logic                      clear,          // job reset, every stream is idle again

  // BINDING
  input  logic                      bind_valid,     // held until bind_ready
  output logic                      bind_ready,
  input  logic [7:0]                bind_stream,
  input  logic [1:0]                bind_engine,
  input  logic                      bind_start,     // the stream's next job has start
  input  logic                      bind_evict,     // the engine holds another stream, idle
  input  logic [7:0]                bind_evict_stream,
  input  logic                      bind_evict_failed,
  output logic [1:0]                bind_answer,
  input  logic                      release_valid,  // held until release_ready
  output logic                      release_ready,
  input  logic [7:0]                release_stream,
  output logic [ENGINES-1:0]        swap_busy,      // the engine waits for its swap
  output logic                      save_done,      // pulse, a stream became suspended

  // ENGINES
  output logic [ENGINES-1:0]        engine_save,
  output logic [ENGINES-1:0]        engine_restore,
  output logic [ENGINES-1:0]        engine_poison,
  input  logic [ENGINES-1:0]        engine_busy,
  input  logic [ENGINES-1:0]        engine_failed,
  input  logic [ENGINES-1:0][12:0]  engine_window_beats,
  input  logic [ENGINES-1:0]        engine_out_valid,
  output logic [ENGINES-1:0]        engine_out_ready,
  input  logic [ENGINES-1:0][63:0]  engine_out_data,
  output logic [ENGINES-1:0]        engine_in_valid,
  input  logic [ENGINES-1:0]        engine_in_ready,
  output logic [63:0]               engine_in_data,

  // SDRAM CONTEXT PATH
  output logic                      ctx_cmd_valid,
  input  logic                      ctx_cmd_ready,
  output logic                      ctx_cmd_write,
  output logic [20:0]               ctx_cmd_addr,
  output logic [12:0]               ctx_cmd_beats,
  output logic                      ctx_wr_valid,
  input  logic                      ctx_wr_ready,
  output logic [63:0]               ctx_wr_data,
  input  logic                      ctx_rd_valid,
  output logic                      ctx_rd_ready,
  input  logic [63:0]               ctx_rd_data,
  input  logic                      ctx_lost,

  // REGISTERS
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata
);

  typedef enum logic [2:0] {
    OP_IDLE, OP_SWEEP, OP_REGISTER, OP_BIND, OP_RELEASE, OP_SAVED, OP_RESTORED, OP_HEAD
  } op_t;

  // STREAM TABLE
  // One entry a stream in EBR. Every operation below reads an entry in its
  // first cycle and writes in a later one, and operations never overlap,
  // so no read meets a write to the same entry.
  (* ram_style = "block" *) stream_entry_t table_ram [256];
  logic [7:0]    read_address;
  stream_entry_t read_entry;
  logic          table_write;
  logic [7:0]    write_address;
  stream_entry_t write_entry;

  always_ff @(posedge clk) begin
    if (table_write) table_ram[write_address] <= write_entry;
    read_entry <= table_ram[read_address];
  end

  // CONTEXT QUEUE
  // Saves and restores wait here in arrival order, at most one of each for
  // every engine.
  logic         queue_push, queue_pop, queue_empty, queue_ready, queue_clear;
  queue_entry_t queue_push_entry, queue_head;
  logic [3:0]   queue_count, unused_queue_free;
  logic         unused_queue_valid;

  hi_fifo #(.WIDTH($bits(queue_entry_t)), .DEPTH(8), .AHEAD(1'b1), .STYLE("distributed")) queue (
    .clk, .rst(rst || clear), .clear(queue_clear),
    .in_valid(queue_push), .in_ready(queue_ready), .in_data(queue_push_entry),
    .out_valid(unused_queue_valid), .out_ready(queue_pop), .out_data(queue_head),
    .empty(queue_empty), .ram_count(queue_count), .ram_free(unused_queue_free)
  );

  // SDRAM PATH
  logic         path_start, path_idle, path_done, path_lost;
  logic         detach;
  queue_entry_t path_entry, path_done_entry;
  logic [12:0]  path_window_beats, path_done_window_beats;

  logic        cmd_valid, cmd_ready, cmd_write;
  logic [20:0] cmd_addr;
  logic [12:0] cmd_beats;
  logic        wr_valid, wr_ready, rd_valid, rd_ready;
  logic [63:0] wr_data, rd_data;

  context_mgr_path #(.ENGINES(ENGINES)) path (
    .clk, .rst,
    .start(path_start), .entry(path_entry), .window_beats(path_window_beats), .detach,
    .idle(path_idle), .done(path_done), .done_entry(path_done_entry), .done_lost(path_lost),
    .done_window_beats(path_done_window_beats),
    .engine_save, .engine_restore,
    .engine_out_valid, .engine_out_ready, .engine_out_data,
    .engine_in_valid, .engine_in_ready, .engine_in_data,
    .fifo_alive(ctx_cmd_ready),
    .ctx_cmd_valid(cmd_valid), .ctx_cmd_ready(cmd_ready), .ctx_cmd_write(cmd_write),
    .ctx_cmd_addr(cmd_addr), .ctx_cmd_beats(cmd_beats),
    .ctx_wr_valid(wr_valid), .ctx_wr_ready(wr_ready), .ctx_wr_data(wr_data),
    .ctx_rd_valid(rd_valid), .ctx_rd_ready(rd_ready), .ctx_rd_data(rd_data)
  );

  // PORT SLICES
  // A command FIFO that is not ready is in reset, as are the data FIFOs, so
  // the slices are emptied with them. No beat of a lost transfer reaches
  // the FIFOs once they are out of reset.
  logic slice_clear;

  assign slice_clear = !ctx_cmd_ready;

  core_slice #(.WIDTH(35)) command_slice (
    .clk, .rst, .clear(slice_clear),
    .in_valid(cmd_valid), .in_ready(cmd_ready), .in_data({cmd_write, cmd_addr, cmd_beats}),
    .out_valid(ctx_cmd_valid), .out_ready(ctx_cmd_ready),
    .out_data({ctx_cmd_write, ctx_cmd_addr, ctx_cmd_beats})
  );

  core_slice #(.WIDTH(64)) write_slice (
    .clk, .rst, .clear(slice_clear),
    .in_valid(wr_valid), .in_ready(wr_ready), .in_data(wr_data),
    .out_valid(ctx_wr_valid), .out_ready(ctx_wr_ready), .out_data(ctx_wr_data)
  );

  core_slice #(.WIDTH(64)) read_slice (
    .clk, .rst, .clear(slice_clear),
    .in_valid(ctx_rd_valid), .in_ready(ctx_rd_ready), .in_data(ctx_rd_data),
    .out_valid(rd_valid), .out_ready(rd_ready), .out_data(rd_data)
  );

  // ENGINE SWAPS
  logic [ENGINES-1:0]      wait_save;       // a save of the held stream is queued or running
  logic [ENGINES-1:0]      wait_restore;    // a restore into the engine is queued or running
  logic [ENGINES-1:0]      restore_moved;   // its beats are in, the engine is finishing
  logic [ENGINES-1:0][7:0] restore_stream;

  assign swap_busy = wait_save | wait_restore;

  // EVENTS
  logic         saved_pending;
  logic [7:0]   saved_stream;
  logic [1:0]   saved_engine;
  logic [12:0]  saved_window_beats;
  logic         loss_pending;
  logic         sweeping, sweep_loss;
  logic [7:0]   sweep_index;
  logic         restored_found;
  logic [1:0]   restored_engine;

  always_comb begin
    restored_found  = 1'b0;
    restored_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (wait_restore[e] && restore_moved[e] && !engine_busy[e]) begin
        restored_found  = 1'b1;
        restored_engine = 2'(e);
      end
  end

  // REGISTER REQUESTS
  logic        req_q, reg_request, reg_pending;
  logic [7:0]  stream_select;
  logic [31:0] saves, restores, losses;
  logic        head_stuck;

  assign reg_request = reg_req && !req_q;

  // OPERATIONS
  op_t         op;
  logic [1:0]  step;
  logic        take_restore, take_save;
  logic [1:0]  answer;
  logic [1:0]  decided;
  logic        decided_restore, decided_save;

  // the streams that a loss fails, whose context is in SDRAM
  logic in_sdram;
  assign in_sdram = read_entry.state inside {ST_SAVING, ST_SUSPENDED, ST_RESTORING};

  // reads are presented in the first step of an operation
  always_comb begin
    read_address = bind_stream;
    case (op)
      OP_SWEEP:    read_address = sweep_index;
      OP_REGISTER: read_address = stream_select;
      OP_HEAD:     read_address = queue_head.stream;
      default:     ;
    endcase
  end

  always_comb begin
    table_write   = 1'b0;
    write_address = bind_stream;
    write_entry   = '0;
    case (op)
      OP_SWEEP:
        if (step == 2'd1) begin
          table_write   = 1'b1;
          write_address = sweep_index;
          write_entry   = read_entry;
          if (!sweep_loss) begin
            write_entry = '0;
          end else if (in_sdram) begin
            write_entry       = '0;
            write_entry.state = ST_FAILED;
          end
        end
      OP_BIND:
        if (step == 2'd1 && decided == BIND_TAKEN) begin
          table_write        = 1'b1;
          write_entry.state  = decided_restore ? ST_RESTORING : ST_ACTIVE;
          write_entry.engine = bind_engine;
          if (decided_restore) begin
            write_entry.valid        = read_entry.valid;
            write_entry.window_beats = read_entry.window_beats;
          end
        end else if (step == 2'd2 && answer == BIND_TAKEN && bind_evict) begin
          table_write        = 1'b1;
          write_address      = bind_evict_stream;
          write_entry.state  = take_save ? ST_SAVING : ST_FAILED;
          write_entry.engine = bind_engine;
        end
      OP_RELEASE: begin
        table_write   = 1'b1;
        write_address = release_stream;
      end
      OP_SAVED: begin
        table_write              = 1'b1;
        write_address            = saved_stream;
        write_entry.state        = ST_SUSPENDED;
        write_entry.valid        = 1'b1;
        write_entry.window_beats = saved_window_beats;
      end
      OP_RESTORED: begin
        table_write        = 1'b1;
        write_address      = restore_stream[restored_engine];
        write_entry.state  = ST_ACTIVE;
        write_entry.engine = restored_engine;
      end
      default: ;
    endcase
  end

  // The binding is decided from the entry as it is read, in the step that
  // writes it, so nothing changes the stream between the two.
  always_comb begin
    decided         = BIND_TAKEN;
    decided_restore = read_entry.state == ST_SUSPENDED && !bind_start;
    decided_save    = bind_evict && !bind_evict_failed && !engine_failed[bind_engine];
    if (read_entry.state inside {ST_SAVING, ST_ACTIVE, ST_RESTORING})
      decided = BIND_WAIT;
    else if (!bind_start && read_entry.state inside {ST_IDLE, ST_FAILED})
      decided = BIND_DRAIN;
  end

  // The head starts only when its stream is in the state its entry needs.
  // A restore whose stream's save is not complete is a design error.
  logic head_eligible;

  assign head_eligible = queue_head.restore ?
      read_entry.state == ST_RESTORING && read_entry.valid && read_entry.engine == queue_head.engine :
      read_entry.state == ST_SAVING && read_entry.engine == queue_head.engine;

  always_ff @(posedge clk) begin
    bind_ready    <= 1'b0;
    release_ready <= 1'b0;
    save_done     <= 1'b0;
    engine_poison <= '0;
    path_start    <= 1'b0;
    queue_push    <= 1'b0;
    queue_pop     <= 1'b0;
    queue_clear   <= 1'b0;
    reg_ack       <= 1'b0;
    req_q         <= reg_req;

    if (path_idle) detach <= 1'b0;
    if (ctx_lost) loss_pending <= 1'b1;
    if (reg_request) begin
      reg_pending <= 1'b1;
      if (reg_write && reg_addr == 16'h0510) stream_select <= reg_wdata[7:0];
    end

    // A transfer that ran detached leaves no trace, the loss has handled it.
    // The next entry waits a cycle for a save's own completion, so that its
    // stream is suspended before anything starts behind it.
    if (path_done && !path_lost) begin
      if (path_done_entry.restore) begin
        restore_moved[path_done_entry.engine] <= 1'b1;
      end else begin
        saved_pending      <= 1'b1;
        saved_stream       <= path_done_entry.stream;
        saved_engine       <= path_done_entry.engine;
        saved_window_beats <= path_done_window_beats;
      end
    end

    if (rst || clear) begin
      op            <= OP_IDLE;
      step          <= '0;
      wait_save     <= '0;
      wait_restore  <= '0;
      restore_moved <= '0;
      saved_pending <= 1'b0;
      loss_pending  <= 1'b0;
      sweeping      <= 1'b1;
      sweep_loss    <= 1'b0;
      sweep_index   <= '0;
      head_stuck    <= 1'b0;
      detach        <= !rst;
      reg_pending   <= 1'b0;
      stream_select <= '0;
      saves         <= '0;
      restores      <= '0;
      losses        <= '0;
    end else begin
      case (op)
        OP_IDLE: begin
          step <= '0;
          if (loss_pending) begin
            // every context in SDRAM is lost, and every engine that waits
            // for a swap drops it
            loss_pending  <= 1'b0;
            losses        <= losses + 32'd1;
            detach        <= !path_idle;
            queue_clear   <= 1'b1;
            engine_poison <= wait_save | wait_restore;
            wait_save     <= '0;
            wait_restore  <= '0;
            restore_moved <= '0;
            saved_pending <= 1'b0;
            head_stuck    <= 1'b0;
            // a sweep that clears the table after a reset covers the loss too
            if (!sweeping || sweep_loss) begin
              sweeping    <= 1'b1;
              sweep_loss  <= 1'b1;
              sweep_index <= '0;
            end
          end else if (reg_pending) begin
            op <= OP_REGISTER;
          end else if (sweeping) begin
            op <= OP_SWEEP;
          end else if (saved_pending) begin
            op <= OP_SAVED;
          end else if (restored_found) begin
            op <= OP_RESTORED;
          end else if (release_valid) begin
            op <= OP_RELEASE;
          end else if (path_idle && !path_done && !detach && !queue_empty && !head_stuck && !path_start) begin
            op <= OP_HEAD;
          end else if (bind_valid) begin
            op <= OP_BIND;
          end
        end

        OP_SWEEP: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            op          <= OP_IDLE;
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'd255) sweeping <= 1'b0;
          end
        end

        OP_REGISTER: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            op          <= OP_IDLE;
            reg_pending <= 1'b0;
            reg_ack     <= 1'b1;
            reg_rdata   <= '0;
            case (reg_addr)
              16'h0500: reg_rdata <= saves;
              16'h0504: reg_rdata <= restores;
              16'h0508: reg_rdata <= losses;
              16'h050C: reg_rdata <= {17'd0, 3'(wait_restore), 1'b0, 3'(wait_save),
                                      head_stuck, sweeping, detach, !path_idle, queue_count};
              16'h0510: reg_rdata <= {24'd0, stream_select};
              16'h0514: reg_rdata <= {13'd0, read_entry.valid, read_entry.window_beats,
                                      read_entry.engine, read_entry.state};
              default:  ;
            endcase
          end
        end

        OP_BIND: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            answer       <= decided;
            take_restore <= decided_restore;
            take_save    <= decided_save;
            if (decided == BIND_TAKEN && decided_save) begin
              queue_push       <= 1'b1;
              queue_push_entry <= '{restore: 1'b0, stream: bind_evict_stream, engine: bind_engine};
              wait_save[bind_engine] <= 1'b1;
            end
            if (decided == BIND_TAKEN && decided_restore) begin
              wait_restore[bind_engine]   <= 1'b1;
              restore_moved[bind_engine]  <= 1'b0;
              restore_stream[bind_engine] <= bind_stream;
            end
          end
          if (step == 2'd2) begin
            op          <= OP_IDLE;
            bind_ready  <= 1'b1;
            bind_answer <= answer;
            if (answer == BIND_TAKEN && take_restore) begin
              queue_push       <= 1'b1;
              queue_push_entry <= '{restore: 1'b1, stream: bind_stream, engine: bind_engine};
            end
          end
        end

        OP_RELEASE: begin
          op            <= OP_IDLE;
          release_ready <= 1'b1;
        end

        OP_SAVED: begin
          op                            <= OP_IDLE;
          saved_pending                 <= 1'b0;
          saves                         <= saves + 32'd1;
          save_done                     <= 1'b1;
          wait_save[saved_engine]       <= 1'b0;
        end

        OP_RESTORED: begin
          op                             <= OP_IDLE;
          restores                       <= restores + 32'd1;
          wait_restore[restored_engine]  <= 1'b0;
          restore_moved[restored_engine] <= 1'b0;
        end

        OP_HEAD: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            op <= OP_IDLE;
            if (head_eligible) begin
              queue_pop         <= 1'b1;
              path_start        <= 1'b1;
              path_entry        <= queue_head;
              path_window_beats <= queue_head.restore ? read_entry.window_beats :
                                   engine_window_beats[queue_head.engine];
            end else begin
              head_stuck <= 1'b1;
            end
          end
        end

        default: op <= OP_IDLE;
      endcase
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^reg_wdata[31:8];

`ifndef SYNTHESIS
  // rule S5 of the swap model: the oldest entry is always eligible
  always_ff @(posedge clk)
    if (!rst && !clear && op == OP_HEAD && step == 2'd1)
      assert (head_eligible)
        else $error("context queue head %s of stream %0d on engine %0d is not eligible: state %0d, valid %0d",
                    queue_head.restore ? "restore" : "save", queue_head.stream, queue_head.engine,
                    read_entry.state, read_entry.valid);

  always_ff @(posedge clk)
    if (!rst && !clear && queue_push)
      assert (queue_ready) else $error("context queue overflow");

  always_ff @(posedge clk)
    if (!rst && !clear && op == OP_BIND && step == 2'd1 && decided == BIND_TAKEN)
      assert (!swap_busy[bind_engine] && !engine_busy[bind_engine])
        else $error("stream %0d bound to engine %0d in the middle of its swap (%b %b)", bind_stream, bind_engine, swap_busy, engine_busy);

  always_ff @(posedge clk)
    if (!rst && !clear && op == OP_BIND && step == 2'd1)
      assert (!(read_entry.state inside {ST_ACTIVE, ST_RESTORING}))
        else $error("bind request for stream %0d, which an engine holds", bind_stream);
`endif

endmodule
