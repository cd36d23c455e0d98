// Job controller: tag table, descriptors, stream queues and engine binding.
module dispatch_ctrl
  import core_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter bit CONTEXT = 1'b0   // variant B binds through the context manager
) (
  input  logic                    clk,
  input  logic                    rst,
  output logic                    busy,

  // DESCRIPTORS
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [7:0]              desc_tag,
  input  logic [127:0]            desc_data,
  input  logic                    desc_short,
  input  logic                    release_settled,

  // RX LOSS
  input  logic                    cut,

  // ENGINES
  input  logic [ENGINES-1:0]      can_take,
  input  logic [ENGINES-1:0]      broken,
  output logic [ENGINES-1:0]      push_valid,
  output logic [7:0]              push_tag,
  output job_desc_t               push_desc,
  output logic [ENGINES-1:0]      set_broken,
  output logic [ENGINES-1:0]      bound,
  output logic [ENGINES-1:0][7:0] bound_stream,

  // STATUS UNIT
  input  logic                    store_room,
  output logic                    end_valid,
  input  logic                    end_ready,
  output logic [255:0]            end_record,
  output logic                    end_release,
  output logic                    end_unbind,
  output logic [1:0]              end_engine,
  input  logic                    release_valid,
  output logic                    release_ready,
  input  logic [7:0]              release_tag,
  input  logic                    unbind_valid,
  output logic                    unbind_ready,
  input  logic [1:0]              unbind_engine,

  output logic [8:0]              open_jobs,

  // CONTEXT MANAGER (variant B)
  input  logic [ENGINES-1:0]      engine_idle,      // engine and its job slots empty
  input  logic [ENGINES-1:0]      swap_busy,
  input  logic                    save_done,
  output logic [ENGINES-1:0]      clear_broken,
  output logic                    ctx_bind_valid,
  input  logic                    ctx_bind_ready,
  output logic [7:0]              ctx_bind_stream,
  output logic [1:0]              ctx_bind_engine,
  output logic                    ctx_bind_start,
  output logic                    ctx_bind_evict,
  output logic [7:0]              ctx_bind_evict_stream,
  output logic                    ctx_bind_evict_failed,
  input  logic [1:0]              ctx_bind_answer,
  output logic                    ctx_release_valid,
  input  logic                    ctx_release_ready,
  output logic [7:0]              ctx_release_stream
);

  import hi_pkg::*;

  localparam logic [1:0] TAG_FREE    = 2'd0;
  localparam logic [1:0] TAG_WAITING = 2'd1;
  localparam logic [1:0] TAG_ACTIVE  = 2'd2;
  localparam logic [1:0] TAG_CUT     = 2'd3;

  typedef enum logic [3:0] {
    OP_IDLE, OP_INIT, OP_CUT, OP_RELEASE, OP_DRAIN, OP_UNBIND, OP_NEW, OP_BIND, OP_POP, OP_MOVE
  } op_t;

  typedef struct packed {
    logic       waiting;   // queued for a free engine
    logic       nonempty;
    logic [7:0] head;
    logic [7:0] tail;
  } stream_row_t;

  // MEMORIES
  (* ram_style = "distributed" *) logic [1:0]  tag_state  [256];
  (* ram_style = "distributed" *) logic [7:0]  next_tag   [256];
  (* ram_style = "distributed" *) stream_row_t stream_rows [256];
  (* ram_style = "block" *)       logic [35:0] desc_words [512];

  logic        tag_we;
  logic [7:0]  tag_waddr;
  logic [7:0]  tag_raddr;    // set a cycle ahead of each read
  logic [1:0]  tag_wdata, tag_rdata;
  logic        next_we;
  logic [7:0]  next_waddr, next_raddr;
  logic [7:0]  next_wdata, next_rdata;
  logic        row_we;
  logic [7:0]  row_waddr, row_raddr;
  logic        broken_q;
  logic        push_now;
  logic [ENGINES-1:0] push_q;
  stream_row_t row_wdata, row_rdata;
  logic        word_we;
  logic [8:0]  word_waddr, word_raddr;
  logic [35:0] word_wdata, word_rdata;

  assign tag_rdata  = tag_state[tag_raddr];
  assign next_rdata = next_tag[next_raddr];
  assign row_rdata  = stream_rows[row_raddr];

  // Writes reach the tables a cycle after the decision. Every read of an
  // entry comes two cycles or more after its write, so none sees it stale.
  logic        tag_we_q, next_we_q, row_we_q;
  logic [7:0]  tag_waddr_q, next_waddr_q, row_waddr_q;
  logic [1:0]  tag_wdata_q;
  logic [7:0]  next_wdata_q;
  stream_row_t row_wdata_q;

  always_ff @(posedge clk) begin
    tag_we_q     <= tag_we && !rst;
    next_we_q    <= next_we && !rst;
    row_we_q     <= row_we && !rst;
    tag_waddr_q  <= tag_waddr;
    next_waddr_q <= next_waddr;
    row_waddr_q  <= row_waddr;
    tag_wdata_q  <= tag_wdata;
    next_wdata_q <= next_wdata;
    row_wdata_q  <= row_wdata;
  end

  always_ff @(posedge clk) begin
    if (tag_we_q)
      tag_state[tag_waddr_q] <= tag_wdata_q;
    if (next_we_q)
      next_tag[next_waddr_q] <= next_wdata_q;
    if (row_we_q)
      stream_rows[row_waddr_q] <= row_wdata_q;
  end

  always_ff @(posedge clk) begin
    if (word_we)
      desc_words[word_waddr] <= word_wdata;
    word_rdata <= desc_words[word_raddr];
  end

  job_desc_t new_desc;
  logic      new_bad, new_bad_q;

  // QUEUES
  logic       bind_push, bind_pop, bind_empty;
  logic [7:0] bind_push_stream, bind_head;
  logic [8:0] bind_count, unused_bind_free;
  logic       end_push, end_pop, end_empty;
  // Queue pushes are registered, so an operation's decision never drives a
  // queue's write port directly. Nothing reads a queue in the next cycle.
  logic       bind_push_q, end_push_q;
  logic [7:0] bind_push_stream_q;
  logic [11:0] end_push_data_q;
  logic [11:0] end_push_data;    // tag and ending
  logic       dup_push, dup_pop, dup_empty, dup_ready;
  logic [75:0] dup_head;
  logic        unused_bind_ready, unused_bind_valid, unused_dup_valid;
  logic [2:0]  unused_dup_count, unused_dup_free;

  hi_fifo #(.WIDTH(8), .DEPTH(256), .AHEAD(1'b1), .STYLE("distributed")) bind_queue (
    .clk, .rst, .clear(1'b0),
    .in_valid(bind_push_q), .in_ready(unused_bind_ready), .in_data(bind_push_stream_q),
    .out_valid(unused_bind_valid), .out_ready(bind_pop), .out_data(bind_head),
    .empty(bind_empty), .ram_count(bind_count), .ram_free(unused_bind_free)
  );

  // JOBS ENDED WITHOUT AN ENGINE
  // They wait for the status store in a list linked through next_tag, which
  // a job no longer needs once it has left its stream's queue. The ending
  // is kept in the spare bits of the job's second descriptor word:
  // {1, link error, engine} for a job that releases its engine, else
  // {00, ending code}.
  logic [7:0] end_first, end_last;
  logic [8:0] end_count;

  assign end_empty = end_count == 9'd0;

  function automatic logic [3:0] ending(input logic [1:0] code, input logic unbind,
                                        input logic [1:0] engine);
    return unbind ? {1'b1, code == END_LINK_ERROR, engine} : {2'b00, code};
  endfunction

  // A duplicate tag keeps the open job's descriptor, so the answer carries its own.
  hi_fifo #(.WIDTH(76), .DEPTH(4), .AHEAD(1'b1), .STYLE("distributed")) dup_queue (
    .clk, .rst, .clear(1'b0),
    .in_valid(dup_push), .in_ready(dup_ready), .in_data({desc_tag, new_desc}),
    .out_valid(unused_dup_valid), .out_ready(dup_pop), .out_data(dup_head),
    .empty(dup_empty), .ram_count(unused_dup_count), .ram_free(unused_dup_free)
  );

  // NEW DESCRIPTOR FIELDS
  always_comb begin
    new_desc.stream    = desc_data[7:0];
    new_desc.start     = desc_data[8];
    new_desc.finish    = desc_data[9];
    new_desc.wrapper   = desc_data[11:10];
    new_desc.length    = desc_data[55:32];
    new_desc.out_limit = desc_data[95:64];
    new_bad = desc_short || desc_data[15:12] != 4'd0 || desc_data[31:16] != 16'd0 ||
              desc_data[63:56] != 8'd0 || desc_data[55:32] == 24'd0 ||
              desc_data[11:10] == 2'd3 || desc_data[127:96] != 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_push_q <= 1'b0;
      end_push_q  <= 1'b0;
    end else begin
      bind_push_q <= bind_push;
      end_push_q  <= end_push;
    end
    bind_push_stream_q <= bind_push_stream;
    end_push_data_q    <= end_push_data;
  end

  // Pops come from MOVE only, never in a cycle with a push.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_count <= '0;
    end else begin
      if (end_push_q) begin
        if (end_empty)
          end_first <= end_push_data_q[11:4];
        end_last  <= end_push_data_q[11:4];
        end_count <= end_count + 1'b1;
      end
      if (end_pop && !end_empty) begin
        end_first <= next_rdata;
        end_count <= end_count - 1'b1;
      end
    end
  end

  // CONTROLLER STATE
  op_t         op;
  logic [2:0]  step;
  logic [7:0]  index;
  logic        init_done;
  logic        cut_pending;
  logic [1:0]  engine;
  logic [7:0]  stream;

  // every operation sets stream before it reads the stream table
  assign row_raddr = stream;
  logic [7:0]  tag;
  logic [1:0]  state_q;
  stream_row_t row_q;
  logic [7:0]  next_q;
  logic [35:0] word0_q;
  logic        hit_q;
  logic [1:0]  hit_engine_q;
  logic [ENGINES-1:0] pop_block, pending;
  logic        drain_valid;
  logic [7:0]  drain_stream;
  logic [8:0]  drain_count;
  logic [1:0]  pop_turn;
  logic        cut_mark;
  logic [7:0]  cut_addr;
  logic        drain_from_queue;
  logic [1:0]  end_code;
  logic        end_from_dup;
  logic        end_unbind_q;
  logic [1:0]  end_engine_q;
  job_desc_t   move_desc;
  logic        bind_requested;
  logic [7:0]  bind_wait;

  // Head descriptor of POP and DRAIN, complete in step 5. Both words are
  // registered first because the block RAM output is slow.
  logic [31:0] word1_q;
  job_desc_t   head_desc;
  assign head_desc = {word1_q, word0_q[23:0], word0_q[27:24], word0_q[35:28]};

  // ENGINE CHOICE
  logic [ENGINES-1:0] hit;
  logic [1:0]  hit_engine;
  logic        free_found, pop_found;
  logic [1:0]  free_engine, pop_engine;
  logic        evict_found;
  logic [1:0]  evict_engine;
  logic [ENGINES-1:0] swapping;

  // In variant B an engine that holds an idle stream may be given another
  // stream, whose binding saves the held one first.
  assign swapping = CONTEXT ? swap_busy : '0;

  always_comb begin
    hit        = '0;
    hit_engine = '0;
    for (int e = 0; e < ENGINES; e++) begin
      hit[e] = bound[e] && bound_stream[e] == new_desc.stream;
      if (hit[e])
        hit_engine = 2'(e);
    end
    free_found  = 1'b0;
    free_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!bound[e] && !swapping[e] && (!CONTEXT || engine_idle[e])) begin
        free_found  = 1'b1;
        free_engine = 2'(e);
      end
    end
    evict_found  = 1'b0;
    evict_engine = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      logic [1:0] e;
      e = 2'((int'(pop_turn) + k) % ENGINES);
      if (CONTEXT && bound[e] && !pending[e] && !pop_block[e] && !push_q[e] && engine_idle[e] &&
          !swapping[e]) begin
        evict_found  = 1'b1;
        evict_engine = e;
      end
    end
    pop_found  = 1'b0;
    pop_engine = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      logic [1:0] e;
      e = 2'((int'(pop_turn) + k) % ENGINES);
      if (bound[e] && !pop_block[e] && pending[e] && can_take[e] && !push_q[e] && !swapping[e]) begin
        pop_found  = 1'b1;
        pop_engine = e;
      end
    end
  end

  // STEP ACTIONS
  // Memory writes, queue pushes and engine pushes are decoded from the
  // operation and step so that each memory has one write port.
  logic head_cut;
  logic drain_stop;
  logic cut_seen;    // a loss that the sweep has not reached yet
  logic pop_cut;
  logic move_cut;    // a loss met the MOVE before its tag was swept

  // A descriptor is accepted in step 2 of NEW (a duplicate tag) or step 3,
  // as decided in the step before. A loss in step 2 itself still stops it.
  logic desc_dup_q;     // step 2 of NEW will answer a duplicate tag
  logic desc_taken_q;   // step 3 of NEW takes the descriptor

  assign head_cut   = state_q == TAG_CUT;
  assign cut_seen   = cut || cut_pending;
  assign pop_cut    = head_cut || cut_seen;
  assign drain_stop = op == OP_DRAIN && step == 3'd5 && !head_cut && head_desc.start;

  always_comb begin
    tag_we = 1'b0;  tag_waddr = tag;  tag_wdata = TAG_ACTIVE;
    next_we = 1'b0; next_waddr = row_q.tail; next_wdata = desc_tag; next_raddr = row_q.head;
    row_we = 1'b0;  row_waddr = stream; row_wdata = row_q;
    word_we = 1'b0; word_waddr = {desc_tag, 1'b0}; word_wdata = '0; word_raddr = {tag, 1'b0};
    bind_push = 1'b0; bind_push_stream = stream; bind_pop = 1'b0;
    end_push = 1'b0; end_push_data = '0; end_pop = 1'b0;
    dup_push = 1'b0; dup_pop = 1'b0;
    push_now = 1'b0; set_broken = '0; clear_broken = '0;
    desc_ready = (desc_dup_q && !cut) || desc_taken_q; release_ready = 1'b0; unbind_ready = 1'b0;

    case (op)
      OP_INIT: begin
        tag_we = 1'b1; tag_waddr = index; tag_wdata = TAG_FREE;
        row_we = 1'b1; row_waddr = index; row_wdata = '0;
      end

      // the sweep reads one tag and marks the one read a cycle before
      OP_CUT: begin
        tag_waddr = cut_addr;
        tag_wdata = TAG_CUT;
        tag_we    = cut_mark;
      end

      OP_RELEASE: begin
        tag_we = 1'b1; tag_waddr = release_tag; tag_wdata = TAG_FREE;
        release_ready = 1'b1;
      end

      // A loss before the descriptor is taken drops it, and the ASIC sends it again.
      OP_NEW: begin
        if (step == 3'd2 && !cut_seen) begin
          if (state_q != TAG_FREE) begin
            dup_push   = dup_ready;
          end else begin
            tag_we     = 1'b1;
            tag_waddr  = desc_tag;
            word_we    = 1'b1;
            word_waddr = {desc_tag, 1'b0};
            word_wdata = {new_desc.stream, new_desc.wrapper, new_desc.finish, new_desc.start,
                          new_desc.length};
            if (new_bad_q) begin
              tag_wdata     = TAG_ACTIVE;
              end_push      = 1'b1;
              end_push_data = {desc_tag, ending(END_BAD_DESCRIPTOR, 1'b0, 2'd0)};
            end else if (hit_q || row_q.waiting || row_q.nonempty || new_desc.start || CONTEXT) begin
              tag_wdata = TAG_WAITING;
              row_we    = 1'b1;
              row_waddr = new_desc.stream;
              row_wdata.tail     = desc_tag;
              row_wdata.nonempty = 1'b1;
              if (row_q.nonempty) begin
                next_we = 1'b1;
              end else begin
                row_wdata.head = desc_tag;
              end
              if (!hit_q && !row_q.waiting && !row_q.nonempty) begin
                row_wdata.waiting = 1'b1;
                bind_push         = 1'b1;
                bind_push_stream  = new_desc.stream;
              end
            end else begin
              tag_wdata     = TAG_ACTIVE;
              end_push      = 1'b1;
              end_push_data = {desc_tag, ending(END_STREAM_FAILED, 1'b0, 2'd0)};
            end
          end
        end
        if (step == 3'd3) begin
          word_we    = 1'b1;
          word_waddr = {desc_tag, 1'b1};
          word_wdata = {end_push_q ? end_push_data_q[3:0] : 4'd0, new_desc.out_limit};
        end
      end

      // step 0 takes a queued stream, 1 reads its row, 2 its head, 3 and 4
      // the head's descriptor words, 5 acts
      OP_POP, OP_DRAIN: begin
        next_raddr = row_q.head;
        word_raddr = {step == 3'd2 ? row_q.head : tag, step == 3'd3};
        if (step == 3'd0 && op == OP_DRAIN && drain_from_queue)
          bind_pop = 1'b1;
        if (step == 3'd2 && !row_q.nonempty && op == OP_DRAIN) begin
          row_we = 1'b1;
          row_wdata.waiting = 1'b0;
        end
        if (step == 3'd5) begin
          row_we = 1'b1;
          if (drain_stop) begin
            row_wdata.waiting = 1'b1;
            bind_push         = 1'b1;
          end else begin
            tag_we = 1'b1;
            if (row_q.head == row_q.tail)
              row_wdata.nonempty = 1'b0;
            else
              row_wdata.head = next_q;
            if (op == OP_DRAIN) begin
              end_push      = 1'b1;
              end_push_data = {tag, ending(head_cut ? END_LINK_ERROR : END_STREAM_FAILED, 1'b0,
                                           2'd0)};
            end else if (pop_cut || (broken_q && !head_desc.start)) begin
              end_push      = 1'b1;
              end_push_data = {tag, ending(pop_cut ? END_LINK_ERROR : END_STREAM_FAILED,
                                           head_desc.finish, engine)};
              set_broken[engine] = pop_cut;
            end else begin
              push_now = 1'b1;
            end
          end
        end
      end

      OP_UNBIND: begin
        if (step == 3'd2 && (!CONTEXT || ctx_release_ready))
          unbind_ready = 1'b1;
      end

      OP_BIND: begin
        if (step == 3'd0)
          bind_pop = 1'b1;
        if (!CONTEXT && step == 3'd2) begin
          row_we = 1'b1;
          row_wdata.waiting = 1'b0;
          if (row_q.nonempty)
            set_broken[engine] = 1'b1;
        end

        // BINDING IN VARIANT B
        // Step 2 reads the head job's first word for its start flag, the
        // context manager answers in step 4. A restored stream is whole, so
        // its engine's mark of a failed stream is cleared.
        if (CONTEXT && step == 3'd2) begin
          word_raddr = {row_q.head, 1'b0};
          if (!row_q.nonempty) begin
            row_we = 1'b1;
            row_wdata.waiting = 1'b0;
          end
        end
        if (CONTEXT && step == 3'd4 && ctx_bind_ready) begin
          case (ctx_bind_answer)
            context_pkg::BIND_TAKEN: begin
              row_we = 1'b1;
              row_wdata.waiting = 1'b0;
              if (ctx_bind_start)
                set_broken[engine] = 1'b1;
              else
                clear_broken[engine] = 1'b1;
            end
            context_pkg::BIND_WAIT: begin
              bind_push        = 1'b1;
              bind_push_stream = stream;
            end
            default: ;
          endcase
        end
      end

      OP_MOVE: begin
        word_raddr = {tag, step == 3'd2};
        next_raddr = end_first;
        if (step == 3'd0) begin
          end_pop = !end_empty;
          dup_pop = end_empty;
        end
      end

      default: ;
    endcase

    // The ending goes into the second descriptor word, which POP and DRAIN
    // do not write otherwise. Its address does not wait for the decision.
    if (op == OP_POP || op == OP_DRAIN) begin
      word_we    = end_push;
      word_waddr = {tag, 1'b1};
      word_wdata = {end_push_data[3:0], word1_q};
    end

    // a job joins the list a cycle after its push, when no operation writes next_tag
    if (end_push_q && !end_empty) begin
      next_we    = 1'b1;
      next_waddr = end_last;
      next_wdata = end_push_data_q[11:4];
    end
  end

  // The push to an engine is registered. That engine is not chosen again
  // until the push has landed and its queue shows it.

  always_ff @(posedge clk) begin
    if (rst)
      push_q <= '0;
    else
      push_q <= push_now ? ENGINES'(1) << engine : '0;
    push_tag  <= tag;
    push_desc <= head_desc;
  end

  assign push_valid = push_q;

  // CONTEXT MANAGER REQUESTS
  // A request drops in the cycle of its answer, so the manager never sees
  // it twice.
  assign ctx_bind_valid     = bind_requested && !ctx_bind_ready;
  assign ctx_release_valid  = CONTEXT && op == OP_UNBIND && step == 3'd2 && !ctx_release_ready;
  assign ctx_release_stream = stream;
  assign busy      = !init_done || op == OP_CUT || cut_pending;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      op           <= OP_INIT;
      step         <= '0;
      index        <= '0;
      init_done    <= 1'b0;
      cut_pending  <= 1'b0;
      bound        <= '0;
      pop_block    <= '0;
      pending      <= '0;
      drain_valid  <= 1'b0;
      drain_count  <= '0;
      pop_turn     <= '0;
      open_jobs    <= '0;
      end_valid    <= 1'b0;
      move_cut     <= 1'b0;
      cut_mark     <= 1'b0;
      desc_dup_q   <= 1'b0;
      desc_taken_q <= 1'b0;
      engine       <= '0;
      stream       <= '0;
      tag          <= '0;
      bind_requested <= 1'b0;
      bind_wait    <= '0;
    end else begin
      if (cut)
        cut_pending <= 1'b1;
      if (cut)
        move_cut <= 1'b1;
      else if (op == OP_MOVE && step == 3'd0)
        move_cut <= 1'b0;
      desc_dup_q   <= op == OP_NEW && step == 3'd1 && tag_rdata != TAG_FREE && !cut_seen;
      desc_taken_q <= op == OP_NEW && step == 3'd2 && state_q == TAG_FREE && !cut_seen;

      // A stream that waits for its save is tried again after 256 cycles, or
      // at once when a save completes.
      if (save_done)
        bind_wait <= '0;
      else if (bind_wait != 8'd0)
        bind_wait <= bind_wait - 1'b1;

      case (op)
        OP_IDLE: begin
          step <= '0;
          if (cut_pending || cut) begin
            op          <= OP_CUT;
            index       <= '0;
            tag_raddr   <= '0;
            cut_pending <= 1'b0;
          end else if (release_valid) begin
            op <= OP_RELEASE;
          end else if (drain_valid || drain_count != 9'd0) begin
            op               <= OP_DRAIN;
            drain_from_queue <= !drain_valid;
            if (drain_valid) begin
              drain_valid <= 1'b0;
            end else begin
              drain_count <= drain_count - 1'b1;
            end
          end else if (unbind_valid) begin
            op     <= OP_UNBIND;
            engine <= unbind_engine;
          end else if (desc_valid && release_settled) begin
            op <= OP_NEW;
          end else if (!bind_empty && free_found && !CONTEXT) begin
            op     <= OP_BIND;
            engine <= free_engine;
          end else if (!bind_empty && (free_found || evict_found) && CONTEXT && bind_wait == 8'd0) begin
            op     <= OP_BIND;
            engine <= free_found ? free_engine : evict_engine;
          end else if (pop_found) begin
            op       <= OP_POP;
            engine   <= pop_engine;
            pop_turn <= pop_engine + 1'b1 == 2'(ENGINES) ? 2'd0 : pop_engine + 1'b1;
          end else if ((!end_empty || !dup_empty) && store_room && !end_push_q) begin
            // a link written this cycle lands too late for a MOVE that starts next cycle
            op <= OP_MOVE;
          end
        end

        OP_INIT: begin
          index <= index + 1'b1;
          if (index == 8'd255) begin
            op        <= OP_IDLE;
            init_done <= 1'b1;
          end
        end

        OP_CUT: begin
          index     <= index + 1'b1;
          tag_raddr <= index + 1'b1;
          cut_addr <= index;
          cut_mark <= step == 3'd0 && tag_rdata != TAG_FREE;
          if (index == 8'd255)
            step <= 3'd1;
          if (step == 3'd1) begin
            op          <= OP_IDLE;
            drain_count <= bind_count;
          end
        end

        OP_RELEASE: begin
          open_jobs <= open_jobs - 1'b1;
          op        <= OP_IDLE;
        end

        OP_NEW: begin
          step <= step + 1'b1;
          if (step == 3'd0) begin
            stream    <= new_desc.stream;
            tag_raddr <= desc_tag;
          end
          if (step == 3'd1) begin
            state_q      <= tag_rdata;
            row_q        <= row_rdata;
            hit_q        <= |hit;
            hit_engine_q <= hit_engine;
            new_bad_q    <= new_bad;
          end
          if (step == 3'd2) begin
            if (state_q != TAG_FREE || cut_seen) begin
              op <= OP_IDLE;
            end else begin
              open_jobs <= open_jobs + 1'b1;
              if (!new_bad_q && hit_q)
                pending[hit_engine_q] <= 1'b1;
            end
          end
          if (step == 3'd3)
            op <= OP_IDLE;
        end

        OP_POP, OP_DRAIN: begin
          step <= step + 1'b1;
          if (step == 3'd0) begin
            if (op == OP_POP)
              stream <= bound_stream[engine];
            else if (drain_from_queue)
              stream <= bind_head;
            else
              stream <= drain_stream;
            drain_from_queue <= 1'b0;
          end
          if (step == 3'd1)
            row_q <= row_rdata;
          if (step == 3'd2) begin
            tag       <= row_q.head;
            tag_raddr <= row_q.head;
            next_q  <= next_rdata;
            if (!row_q.nonempty) begin
              op <= OP_IDLE;
              if (op == OP_POP)
                pending[engine] <= 1'b0;
            end
          end
          if (step == 3'd3) begin
            word0_q <= word_rdata;
            state_q <= tag_rdata;
          end
          if (step == 3'd4)
            broken_q <= broken[engine];
          if (step == 3'd4)
            word1_q <= word_rdata[31:0];
          if (step == 3'd5) begin
            if (op == OP_POP) begin
              op              <= OP_IDLE;
              pending[engine] <= row_q.head != row_q.tail;
              if (head_desc.finish)
                pop_block[engine] <= 1'b1;
            end else if (drain_stop) begin
              op <= OP_IDLE;
            end else begin
              step         <= 3'd0;
              drain_stream <= stream;
            end
          end
        end

        OP_UNBIND: begin
          step <= step + 1'b1;
          if (step == 3'd0)
            stream <= bound_stream[engine];
          if (step == 3'd1) begin
            row_q             <= row_rdata;
            bound[engine]     <= 1'b0;
            pop_block[engine] <= 1'b0;
            pending[engine]   <= 1'b0;
          end
          if (step == 3'd2) begin
            if (CONTEXT && !ctx_release_ready) begin
              step <= step;
            end else begin
              op <= OP_IDLE;
              if (row_q.nonempty) begin
                drain_valid  <= 1'b1;
                drain_stream <= stream;
              end
            end
          end
        end

        OP_BIND: begin
          step <= step + 1'b1;
          if (step == 3'd0)
            stream <= bind_head;
          if (step == 3'd1)
            row_q <= row_rdata;
          if (step == 3'd2 && !CONTEXT) begin
            op <= OP_IDLE;
            if (row_q.nonempty) begin
              bound[engine]        <= 1'b1;
              bound_stream[engine] <= stream;
              pending[engine]      <= 1'b1;
              pop_block[engine]    <= 1'b0;
            end
          end

          // variant B asks the context manager
          if (step == 3'd2 && CONTEXT && !row_q.nonempty)
            op <= OP_IDLE;
          if (step == 3'd3 && CONTEXT) begin
            bind_requested        <= 1'b1;
            ctx_bind_stream       <= stream;
            ctx_bind_engine       <= engine;
            ctx_bind_start        <= word_rdata[24];
            ctx_bind_evict        <= bound[engine];
            ctx_bind_evict_stream <= bound_stream[engine];
            ctx_bind_evict_failed <= broken[engine];
          end
          if (step == 3'd4 && CONTEXT) begin
            step <= step;
            if (ctx_bind_ready) begin
              bind_requested <= 1'b0;
              op             <= OP_IDLE;
              case (ctx_bind_answer)
                context_pkg::BIND_TAKEN: begin
                  bound[engine]        <= 1'b1;
                  bound_stream[engine] <= stream;
                  pending[engine]      <= 1'b1;
                  pop_block[engine]    <= 1'b0;
                end
                context_pkg::BIND_DRAIN: begin
                  drain_valid  <= 1'b1;
                  drain_stream <= stream;
                end
                default: bind_wait <= 8'd255;
              endcase
            end
          end
        end

        OP_MOVE: begin
          step <= step + 1'b1;
          if (step == 3'd0) begin
            end_from_dup <= end_empty;
            if (!end_empty) begin
              tag       <= end_first;
              tag_raddr <= end_first;
            end else begin
              tag          <= dup_head[75:68];
              end_code     <= END_BAD_DESCRIPTOR;
              end_unbind_q <= 1'b0;
              end_engine_q <= '0;
              move_desc    <= dup_head[67:0];
            end
          end
          if (step == 3'd2) begin
            word0_q <= word_rdata;
            state_q <= tag_rdata;
          end
          if (step == 3'd3) begin
            if (!end_from_dup) begin
              move_desc    <= {word_rdata[31:0], word0_q[23:0], word0_q[27:24], word0_q[35:28]};
              end_unbind_q <= word_rdata[35];
              end_engine_q <= word_rdata[33:32];
              if (word_rdata[35])
                end_code <= word_rdata[34] || head_cut ? END_LINK_ERROR : END_STREAM_FAILED;
              else
                end_code <= head_cut ? END_LINK_ERROR : word_rdata[33:32];
            end
            end_valid <= 1'b1;
          end
          if (step >= 3'd4) begin
            step <= step;
            if (end_ready) begin
              end_valid <= 1'b0;
              op        <= OP_IDLE;
            end
          end
        end

        default: op <= OP_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && end_push_q && (end_pop || (op == OP_NEW && step == 3'd2)))
      $error("ended-job list joined in a cycle that pops it or writes next_tag");
`endif

  // END RECORD
  // The status store covers a record that it takes in the cycle of the loss,
  // and move_cut every later one.
  logic [7:0] end_error;
  logic       end_link;

  assign end_link = end_code == END_LINK_ERROR || (move_cut && !end_from_dup);

  always_comb begin
    case (end_code)
      END_STREAM_FAILED: end_error = ERR_STREAM_FAILED;
      default:           end_error = ERR_BAD_DESCRIPTOR;
    endcase
    if (end_link)
      end_error = ERR_LINK_ERROR;
  end

  assign end_record  = make_record(tag, move_desc, ENGINE_NONE, end_error, 1'b0,
                                   end_code != END_BAD_DESCRIPTOR || end_link, '0, '0, '0, '0);
  assign end_release = !end_from_dup;
  assign end_unbind  = end_unbind_q;
  assign end_engine  = end_engine_q;

endmodule
