// Job status store: held from the job's end until the link acknowledges its STATUS frame.
module dispatch_status
  import core_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter int ENTRIES = 64   // power of two, eight record words each
) (
  input  logic                      clk,
  input  logic                      rst,

  // RECORDS FROM THE ENGINES
  input  logic [ENGINES-1:0]        rec_valid,
  output logic [ENGINES-1:0]        rec_taken,   // a cycle after the record was copied
  input  logic [ENGINES-1:0][255:0] rec_data,
  input  logic [ENGINES-1:0]        rec_has_data,
  input  logic [ENGINES-1:0][15:0]  rec_data_seq,
  input  logic [ENGINES-1:0]        rec_unbind,

  // RECORDS FROM THE CONTROLLER
  output logic                      store_room,
  input  logic                      end_valid,
  output logic                      end_ready,
  input  logic [255:0]              end_record,
  input  logic                      end_release,
  input  logic                      end_unbind,
  input  logic [1:0]                end_engine,

  // LINK STATE
  input  logic [15:0]               last_ack,
  input  logic [15:0]               next_seq,

  // STATUS FRAMES
  output logic                      status_valid,
  output logic [7:0]                status_tag,
  output logic [191:0]              status_data,
  input  logic                      status_taken,
  input  logic [15:0]               status_seq,

  // CONTROLLER REQUESTS
  output logic                      release_valid,
  input  logic                      release_ready,
  output logic [7:0]                release_tag,
  output logic                      release_settled,
  output logic                      unbind_valid,
  input  logic                      unbind_ready,
  output logic [1:0]                unbind_engine,

  // RX LOSS
  input  logic                      cut,
  output logic [ENGINES-1:0]        cut_break,

  // TX RESET
  input  logic                      void_event,
  input  logic [15:0]               void_first,
  input  logic [15:0]               void_end,
  output logic [ENGINES-1:0]        sweep_hit,
  output logic                      sweep_busy,

  // LOG AND COUNTS
  output logic                      log_valid,
  output logic [255:0]              log_data,
  output logic                      job_done,
  output logic                      job_failed
);

  import hi_pkg::*;

  localparam int PW = $clog2(ENTRIES);

  // A number is acknowledged when it lies outside [first, next) in 16-bit
  // serial order. Two compares against the bounds side by side, rather than
  // two subtractions in a row, keep one carry chain behind each RAM read.
  function automatic logic acknowledged(input logic [15:0] number, first, next);
    logic above_first, below_next;
    above_first = number >= first;
    below_next  = number < next;
    return first <= next ? !(above_first && below_next) : !(above_first || below_next);
  endfunction

  typedef struct packed {
    logic [7:0]  tag;
    logic        release_tag;
    logic        unbind;
    logic [1:0]  unbind_engine;
    logic        has_engine;
    logic [1:0]  engine;
    logic        has_data;
    logic [15:0] data_seq;
  } meta_t;

  // STORAGE
  (* ram_style = "block" *)       logic [31:0] words [ENTRIES*8];
  (* ram_style = "distributed" *) meta_t       metas [ENTRIES];
  (* ram_style = "distributed" *) logic [15:0] seqs  [ENTRIES];
  (* ram_style = "distributed" *) logic        voids [ENTRIES];

  logic          word_we;
  logic [PW+2:0] word_waddr, word_raddr;
  logic [31:0]   word_wdata, word_rdata;

  always_ff @(posedge clk) begin
    if (word_we)
      words[word_waddr] <= word_wdata;
    word_rdata <= words[word_raddr];
  end

  // POINTERS
  logic [PW:0] write_ptr, send_ptr, release_ptr;
  logic [PW:0] used;
  logic        writing;

  assign used = write_ptr - release_ptr + {{PW{1'b0}}, writing};

  // SWEEP STATE
  logic        sweeping, sweep_wait;
  logic [PW:0] sweep_ptr;

  logic        mark;
  logic        sweep_step;
  logic [2:0]  sweep_tail;   // the engines apply the marks a few cycles later

  // registered, and raised by the void event itself
  always_ff @(posedge clk) begin
    if (rst)
      sweep_busy <= 1'b0;
    else
      sweep_busy <= void_event || sweeping || sweep_wait || sweep_step || mark ||
                    sweep_tail != 3'd0;
  end

  // WRITER
  // The controller's records have two entries kept for them, so a record
  // that ends a job without an engine never waits behind the engines.
  logic [255:0] record_q;
  logic [2:0]   word_index;
  logic [1:0]   turn;
  logic         engine_pick;
  logic [1:0]   engine_index;
  logic         engines_allowed;

  // The room flags are registered. They can only be late in showing room,
  // because an accepted record keeps the writer busy for nine cycles.
  logic engines_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_room   <= 1'b0;
      engines_room <= 1'b0;
    end else begin
      store_room   <= used < (PW+1)'(ENTRIES);
      engines_room <= used < (PW+1)'(ENTRIES - 2);
    end
  end

  assign engines_allowed = engines_room && !end_valid && !writing && !sweep_busy;

  always_comb begin
    engine_pick  = 1'b0;
    engine_index = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      logic [1:0] e;
      e = 2'((int'(turn) + k) % ENGINES);
      if (rec_valid[e]) begin
        engine_pick  = 1'b1;
        engine_index = e;
      end
    end
  end

  always_ff @(posedge clk) begin
    rec_taken <= '0;
    if (!rst && engines_allowed && engine_pick && !end_ready)
      rec_taken[engine_index] <= 1'b1;
  end

  assign end_ready = end_valid && !writing && store_room && !sweep_busy;

  // The record is copied in the cycle after its source was chosen, from a
  // registered choice. Both sources hold it that long.
  logic       accept;
  logic       loading;
  logic       load_control;
  logic [1:0] load_engine;

  assign accept = end_ready || (engines_allowed && engine_pick);

  meta_t new_meta;
  always_comb begin
    new_meta = '0;
    if (load_control) begin
      new_meta.tag           = end_record[7:0];
      new_meta.release_tag   = end_release;
      new_meta.unbind        = end_unbind;
      new_meta.unbind_engine = end_engine;
    end else begin
      new_meta.tag           = rec_data[load_engine][7:0];
      new_meta.release_tag   = 1'b1;
      new_meta.unbind        = rec_unbind[load_engine];
      new_meta.unbind_engine = load_engine;
      new_meta.has_engine    = 1'b1;
      new_meta.engine        = load_engine;
      new_meta.has_data      = rec_has_data[load_engine];
      new_meta.data_seq      = rec_data_seq[load_engine];
    end
  end

  assign word_we    = writing && !loading;
  assign word_waddr = {write_ptr[PW-1:0], word_index};
  assign word_wdata = record_q[32*word_index +: 32];

  always_ff @(posedge clk) begin
    if (loading)
      metas[write_ptr[PW-1:0]] <= new_meta;
    if (loading)
      record_q <= load_control ? end_record : rec_data[load_engine];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing    <= 1'b0;
      loading    <= 1'b0;
      word_index <= '0;
      write_ptr  <= '0;
      turn       <= '0;
    end else begin
      loading <= accept;
      if (accept) begin
        writing      <= 1'b1;
        word_index   <= '0;
        load_control <= end_ready;
        load_engine  <= engine_index;
        if (!end_ready)
          turn <= engine_index + 1'b1 == 2'(ENGINES) ? 2'd0 : engine_index + 1'b1;
      end else if (writing && !loading) begin
        word_index <= word_index + 1'b1;
        if (word_index == 3'd7) begin
          writing   <= 1'b0;
          write_ptr <= write_ptr + 1'b1;
        end
      end
    end
  end

  // SENDER
  typedef enum logic [2:0] { T_IDLE, T_READ, T_OFFER, T_UNBIND } send_state_t;

  send_state_t  send_state;
  logic [3:0]   read_count;
  logic [255:0] record_out;
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t        send_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         send_void, send_sent;
  logic         send_cut;
  logic         data_acked;
  logic         acked_q;       // data_acked a cycle ago, for the entry at send_ptr_q
  logic [PW:0]  send_ptr_q;

  always_ff @(posedge clk) begin
    acked_q    <= data_acked;
    send_ptr_q <= send_ptr;
  end
  logic [255:0] record_final;
  logic         rewind;
  logic         offer_void;
  logic         offer_first;   // the entry at send_ptr was never sent
  logic         count_next;
  logic         count_ok;
  logic [PW:0]  first_send;
  logic [2:0]   read_word;

  // The block RAM's output is registered once before it is placed in the
  // record, so word k lands two cycles after its read.
  logic [31:0] word_q;
  always_ff @(posedge clk)
    word_q <= word_rdata;

  assign read_word = read_count[2:0] - 3'd2;

  assign send_meta  = metas[send_ptr[PW-1:0]];
  assign send_void  = offer_void;
  // entries are first sent in order, so the ones behind first_send were sent before
  assign send_sent  = !offer_first;
  assign data_acked = !send_meta.has_data || acknowledged(send_meta.data_seq, last_ack, next_seq);
  assign word_raddr = {send_ptr[PW-1:0], read_count[2:0]};

  always_comb begin
    record_final = record_out;
    if (send_void) begin
      record_final[39:32] = ERR_RESET_ERROR;
      record_final[41]    = 1'b1;
    end
    if (send_cut) begin
      record_final[39:32] = ERR_LINK_ERROR;
      record_final[40]    = 1'b0;
      record_final[41]    = 1'b1;
    end
  end

  assign status_valid  = send_state == T_OFFER;
  assign status_tag    = record_final[7:0];
  assign status_data   = status_payload(record_final);
  assign unbind_valid  = send_state == T_UNBIND;

  // The core's log register takes the record as the status leaves
  assign log_valid = send_state == T_OFFER && status_taken && !send_sent;
  assign log_data  = record_final;


  always_ff @(posedge clk) begin
    if (rst) begin
      send_state <= T_IDLE;
      read_count <= '0;
      send_ptr   <= '0;
      first_send <= '0;
      rewind     <= 1'b0;
      count_next <= 1'b0;
      job_done   <= 1'b0;
      job_failed <= 1'b0;
    end else begin
      count_next <= 1'b0;
      job_done   <= count_next && count_ok;
      job_failed <= count_next && !count_ok;

      case (send_state)
        T_IDLE: begin
          read_count <= '0;
          if (send_ptr != write_ptr && !sweep_busy && !void_event && acked_q &&
              send_ptr == send_ptr_q)
            send_state <= T_READ;
        end

        T_READ: begin
          read_count  <= read_count + 1'b1;
          offer_first <= send_ptr == first_send;
          offer_void <= voids[send_ptr[PW-1:0]];
          if (read_count >= 4'd2)
            record_out[32*read_word +: 32] <= word_q;
          if (read_count == 4'd9)
            send_state <= T_OFFER;
        end

        T_OFFER: if (status_taken) begin
          if (!send_sent) begin
            count_next <= 1'b1;
            count_ok   <= record_final[39:32] == ERR_OK;
          end
          if (!send_sent && send_meta.unbind) begin
            send_state    <= T_UNBIND;
            unbind_engine <= send_meta.unbind_engine;
          end else begin
            if (!send_sent)
              first_send <= first_send + 1'b1;
            send_state <= T_IDLE;
            send_ptr   <= send_ptr + 1'b1;
          end
        end

        // a rewind waits for the binding release, which is done once only
        T_UNBIND: if (unbind_ready) begin
          first_send <= first_send + 1'b1;
          send_state <= T_IDLE;
          send_ptr   <= rewind || void_event ? release_ptr : send_ptr + 1'b1;
          rewind     <= 1'b0;
        end

        default: send_state <= T_IDLE;
      endcase

      // every sent status that is not yet acknowledged is sent again
      if (void_event && send_state != T_UNBIND) begin
        send_state <= T_IDLE;
        send_ptr   <= release_ptr;
      end else if (void_event) begin
        rewind <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_state == T_OFFER && status_taken)
      seqs[send_ptr[PW-1:0]] <= status_seq;
  end

  // RX LOSS
  // Entries without a STATUS sent when a loss reaches the core are the next
  // cut_left first sends, and they leave with LINK_ERROR. The transmitter
  // copies the payload a cycle before status_taken, so an offer that the
  // loss meets changes at once. An answer to a duplicate tag is not a job.
  logic [PW:0] cut_left;
  logic        first_now;
  logic [PW:0] unsent_before;   // without a first send in this cycle, which is taken off last
  logic [ENGINES-1:0][PW:0] engine_unsent;    // records of each engine not yet sent

  assign first_now  = send_state == T_OFFER && status_taken && !send_sent;
  assign send_cut   = !send_sent && send_meta.release_tag &&
                      (cut_left != '0 || (cut && !status_taken));
  assign unsent_before = write_ptr + (PW+1)'(writing || accept) - first_send -
                         (PW+1)'(send_state == T_UNBIND);

  always_ff @(posedge clk) begin
    if (rst)
      cut_left <= '0;
    else if (cut)
      cut_left <= first_now ? unsent_before - 1'b1 : unsent_before;
    else if (first_now && cut_left != '0)
      cut_left <= cut_left - 1'b1;
  end

  // An engine whose record had no STATUS sent has its stream failed, like
  // one that held the job itself. Each count moves by one step at most, so
  // it takes a single adder.
  logic [ENGINES-1:0] engine_sent, engine_added;

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      engine_sent[e]  = first_now && send_meta.has_engine && send_meta.engine == 2'(e);
      engine_added[e] = accept && !end_ready && engine_index == 2'(e);
    end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        engine_unsent[e] <= '0;
        cut_break[e]     <= 1'b0;
      end else begin
        if (engine_added[e] && !engine_sent[e])
          engine_unsent[e] <= engine_unsent[e] + 1'b1;
        else if (engine_sent[e] && !engine_added[e])
          engine_unsent[e] <= engine_unsent[e] - 1'b1;
        cut_break[e] <= cut && engine_unsent[e] != (PW+1)'(engine_sent[e]);
      end
    end
  end

  // RELEASE
  logic        head_due, head_due_q;
  logic        releasing;
  logic [15:0] last_ack_q;
  logic [PW:0] release_ptr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t       release_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] release_seq;
  logic        release_own_q;

  assign release_meta = metas[release_ptr[PW-1:0]];
  assign release_seq  = seqs[release_ptr[PW-1:0]];
  assign head_due     = release_ptr != send_ptr && acknowledged(release_seq, last_ack, next_seq);
  assign release_valid   = releasing;

  // Releases go from the registered check, and not in the cycle after the
  // pointer moved, when that check still names the entry before.

  always_ff @(posedge clk) begin
    if (rst) begin
      release_ptr   <= '0;
      release_ptr_q <= '0;
      releasing     <= 1'b0;
      head_due_q    <= 1'b0;
      last_ack_q    <= '0;
      release_settled <= 1'b0;
    end else begin
      last_ack_q    <= last_ack;
      release_ptr_q <= release_ptr;
      release_settled <= !head_due_q && !releasing && last_ack == last_ack_q &&
                         release_ptr == release_ptr_q;
      head_due_q    <= head_due && !void_event;
      release_own_q <= release_meta.release_tag;
      release_tag   <= release_meta.tag;
      if (releasing) begin
        if (release_ready) begin
          releasing   <= 1'b0;
          release_ptr <= release_ptr + 1'b1;
        end
      end else if (head_due_q && release_ptr == release_ptr_q && !void_event) begin
        if (release_own_q)
          releasing <= 1'b1;
        else
          release_ptr <= release_ptr + 1'b1;
      end
    end
  end

  // VOID SWEEP
  // An entry's record is read in one cycle, compared in the next and marked
  // in the one after.
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t         sweep_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          sweep_has_data, sweep_has_engine;
  logic [15:0]   sweep_seq;
  logic [1:0]    sweep_engine;
  logic [PW-1:0] sweep_index;
  logic [15:0]   void_span;
  logic          sweep_void;
  logic [PW-1:0] mark_index;
  logic          mark_engine_valid;
  logic [1:0]    mark_engine;

  assign sweep_meta = metas[sweep_ptr[PW-1:0]];
  assign sweep_void = sweep_step && sweep_has_data &&
                      16'(sweep_seq - void_first) < void_span;

  // one write port: the sweep marks entries, a new entry is cleared, never both
  always_ff @(posedge clk) begin
    if (mark)
      voids[mark_index] <= 1'b1;
    else if (accept)
      voids[write_ptr[PW-1:0]] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    void_span    <= void_end - void_first;
    sweep_has_data   <= sweep_meta.has_data;
    sweep_seq        <= sweep_meta.data_seq;
    sweep_has_engine <= sweep_meta.has_engine;
    sweep_engine     <= sweep_meta.engine;
    sweep_index      <= sweep_ptr[PW-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b0;
      sweep_wait <= 1'b0;
      sweep_ptr  <= '0;
      sweep_hit  <= '0;
      sweep_step <= 1'b0;
      mark       <= 1'b0;
      sweep_tail <= '0;
    end else begin
      sweep_hit  <= '0;
      sweep_step <= 1'b0;
      mark       <= sweep_void;
      if (sweeping || sweep_step || mark)
        sweep_tail <= 3'd4;
      else if (sweep_tail != 3'd0)
        sweep_tail <= sweep_tail - 1'b1;
      if (mark && mark_engine_valid)
        sweep_hit[mark_engine] <= 1'b1;
      mark_index        <= sweep_index;
      mark_engine_valid <= sweep_has_engine;
      mark_engine       <= sweep_engine;

      if (void_event) begin
        sweep_wait <= 1'b1;
      end else if (sweep_wait && !writing) begin
        sweep_wait <= 1'b0;
        sweeping   <= 1'b1;
        sweep_ptr  <= release_ptr;
      end else if (sweeping) begin
        if (sweep_ptr == write_ptr) begin
          sweeping <= 1'b0;
        end else begin
          sweep_ptr  <= sweep_ptr + 1'b1;
          sweep_step <= 1'b1;
        end
      end
    end
  end

endmodule
