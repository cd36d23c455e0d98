// Per-engine dispatch: job queue, input credits, output packing into frames, status capture.
module dispatch_engine
  import core_pkg::*;
#(
  parameter int ENGINE_ID   = 0,
  parameter int ROOM_MARGIN = 64   // bytes kept back from in_room against its update lag
) (
  input  logic         clk,
  input  logic         rst,

  // JOBS FROM THE CONTROLLER
  output logic         can_take,
  input  logic         push_valid,
  input  logic [7:0]   push_tag,
  input  job_desc_t    push_desc,
  input  logic         set_broken,
  input  logic         clear_broken,     // variant B, a restored stream is bound
  output logic         broken,

  // ENGINE JOB PORT
  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_start,
  output logic         job_end,
  output logic [1:0]   job_wrapper,
  output logic [23:0]  job_length,
  output logic [31:0]  job_out_limit,

  // INPUT
  output logic         route_open,
  output logic [7:0]   route_tag,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic         beat_last,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [63:0]  in_data,
  output logic [3:0]   in_bytes,
  input  logic [12:0]  in_room,
  output logic         credit_open,
  output logic [7:0]   credit_tag,
  output logic [15:0]  credit_granted,
  output logic         credit_changed,

  // RX LOSS
  input  logic         cut,
  input  logic         cut_break,    // a job of this engine's stream was in the status store, unsent
  output logic         abort_valid,
  output logic [7:0]   abort_code,

  // OUTPUT
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic [4:0]   out_bytes,
  input  logic         out_last,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [8:0]   row_addr,
  output logic [127:0] row_data,
  output logic         frame_valid,
  output logic [9:0]   frame_length,
  output logic [7:0]   frame_tag,
  output logic         frame_discard,
  output logic [8:0]   frame_base,
  input  logic         frame_take,
  input  logic         frame_sent,
  input  logic [15:0]  frame_seq,
  input  logic         frame_free,

  // STATUS
  input  logic         st_valid,
  output logic         st_ready,
  input  hi_pkg::engine_status_t st,
  output logic         rec_valid,
  input  logic         rec_taken,
  output logic [255:0] rec_data,
  output logic         rec_has_data,
  output logic [15:0]  rec_data_seq,
  output logic         rec_unbind,

  // TX RESET
  input  logic         void_event,
  input  logic [15:0]  void_first,
  input  logic [15:0]  void_end,
  input  logic         sweep_hit,

  output logic [1:0]   queue_count
);

  import hi_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        beat_done;    // job beat taken by the engine
    logic        in_done;      // every input byte delivered, or input cut
    logic        out_done;     // out_last packed
    logic [2:0]  frames;       // closed frames not yet taken by the transmitter
    logic        has_data;
    logic [15:0] data_seq;     // sequence number of the job's last DATA frame
    logic [7:0]  code;         // error that replaces the engine's, zero for none
    logic        discard;      // output frames are dropped
    logic        abort_on_take;
  } entry_t;

  // Two job slots that never move: the head pointer names the older one, and
  // frames name their job by its slot.
  entry_t      entries [2];
  entry_t      next_entries [2];
  logic [1:0][7:0] job_tag;
  job_desc_t [1:0] job_desc;
  logic        head_slot;

  // QUEUE VIEW
  logic        tail_index;
  logic        input_index;
  logic        input_found;
  logic        out_index;
  logic        out_found;
  logic        push_slot;

  assign queue_count = {1'b0, entries[0].valid} + {1'b0, entries[1].valid};
  assign tail_index  = head_slot ^ (queue_count == 2'd2);
  assign push_slot   = head_slot ^ (queue_count == 2'd1);
  assign can_take    = queue_count == 2'd0 ||
                       (queue_count == 2'd1 && entries[head_slot].beat_done &&
                        entries[head_slot].in_done);

  always_comb begin
    input_found = 1'b0;
    input_index = 1'b0;
    out_found   = 1'b0;
    out_index   = 1'b0;
    for (int i = 1; i >= 0; i--) begin
      logic p;
      p = head_slot ^ i[0];
      if (entries[p].valid && entries[p].beat_done && !entries[p].in_done) begin
        input_found = 1'b1;
        input_index = p;
      end
      if (entries[p].valid && !entries[p].out_done) begin
        out_found = 1'b1;
        out_index = p;
      end
    end
  end

  // JOB BEAT
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t tail;
  job_desc_t tail_desc;   // the engine takes no stream number
  /* verilator lint_on UNUSEDSIGNAL */
  assign tail          = entries[tail_index];
  assign tail_desc     = job_desc[tail_index];
  assign job_start     = tail_desc.start;
  assign job_end       = tail_desc.finish;
  assign job_wrapper   = tail_desc.wrapper;
  assign job_length    = tail_desc.length;
  assign job_out_limit = tail_desc.out_limit;

  // The offer and the take are worked out for each slot from that slot's
  // own bits, which keeps the tail multiplexer off the job_ready paths.
  logic       job_taken;
  logic [1:0] slot_offer, slot_taken;

  always_comb
    for (int i = 0; i < 2; i++) begin
      slot_offer[i] = entries[i].valid && !entries[i].beat_done && tail_index == i[0];
      slot_taken[i] = slot_offer[i] && job_ready;
    end

  assign job_valid = |slot_offer;
  assign job_taken = |slot_taken;

  // The beat's byte count is compared two bits at a time, written out as
  // logic, which maps to two LUT levels where a compare cell gave a ripple.
  function automatic logic at_least(input logic [3:0] a, b);
    logic high_above, high_same, low_at_least;
    high_above   = (a[3] && !b[3]) || (a[3] == b[3] && a[2] && !b[2]);
    high_same    = a[3:2] == b[3:2];
    low_at_least = (a[1] && !b[1]) || (a[1] == b[1] && (a[0] || !b[0]));
    return high_above || (high_same && low_at_least);
  endfunction

  // INPUT
  logic        in_active;
  logic [7:0]  in_tag;
  logic [23:0] in_left;
  logic [15:0] granted, received;
  logic        frame_open_in, frame_ok;
  logic        beat_take;
  logic        beat_ok;
  logic [3:0]  beat_use;
  logic        input_complete;
  logic        beat_finishes;    // the beat, if taken, ends the job's input
  logic        left_small;
  logic        has_credit;

  // a frame's first payload beat comes a cycle after its header at the earliest
  always_ff @(posedge clk)
    has_credit <= received != granted;
  logic [23:0] left_next;

  assign route_open     = in_active;
  assign route_tag      = in_tag;
  assign beat_ready     = !in_valid || in_ready;
  assign beat_take      = beat_valid && beat_ready;
  // The credit check and in_left < 16 come straight from registers, which
  // keeps every wide compare off the beat path. left_small is kept beside
  // in_left. After a beat it holds if it held before, or if in_left was
  // 16 to 31 and the beat borrows from the upper bits.
  assign beat_ok        = frame_open_in ? frame_ok : in_active && has_credit;
  assign beat_use       = !beat_ok ? 4'd0 :
                          (left_small && !at_least(in_left[3:0], beat_bytes) ? in_left[3:0] : beat_bytes);
  assign beat_finishes  = beat_ok && left_small && in_left[3:0] != 4'd0 && at_least(beat_bytes, in_left[3:0]);
  assign input_complete = beat_take && beat_finishes;
  // in_left is written only for a beat with bytes to use, so beat_ok holds
  // there. A beat that covers the rest leaves nothing, else its bytes are
  // taken off. The subtraction then waits on no compare.
  assign left_next      = left_small && !at_least(in_left[3:0], beat_bytes) ? 24'd0 :
                          in_left - 24'(beat_bytes);
  assign credit_open    = in_active;
  assign credit_tag     = in_tag;
  assign credit_granted = granted;

  logic done_pulse;      // the input job's last byte went in a cycle ago
  logic done_slot;
  logic drop_rest;       // the head job's status left before its input ended
  logic grant;
  logic [2:0] grant_frames;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_active     <= 1'b0;
      in_valid      <= 1'b0;
      frame_open_in <= 1'b0;
      frame_ok      <= 1'b0;
      in_tag        <= '0;
      in_left       <= '0;
      left_small    <= 1'b1;
      granted       <= '0;
      received      <= '0;
    end else begin
      if (in_valid && in_ready)
        in_valid <= 1'b0;

      if (beat_take) begin
        frame_open_in <= !beat_last;
        if (!frame_open_in)
          frame_ok <= beat_ok;
        if (beat_use != 4'd0) begin
          in_valid   <= 1'b1;
          in_bytes   <= beat_use;
          in_left    <= left_next;
          left_small <= left_small || (in_left[23:4] == 20'd1 && !at_least(in_left[3:0], beat_bytes));
        end
        if (beat_last && beat_ok)
          received <= received + 1'b1;
      end
      if (input_complete)
        in_active <= 1'b0;
      if (drop_rest) begin
        in_active <= 1'b0;
        in_valid  <= 1'b0;
        frame_ok  <= 1'b0;
      end

      if (job_taken) begin
        in_active  <= !tail.abort_on_take;
        in_tag     <= job_tag[tail_index];
        in_left    <= tail_desc.length;
        left_small <= tail_desc.length[23:4] == 20'd0;
        granted    <= '0;
        received   <= '0;
      end

      if (cut)
        in_active <= 1'b0;
      if (grant)
        granted <= granted + 16'(grant_frames);
    end
  end

  // The data register loads whenever it may take a beat, so only in_valid
  // waits on the byte count.
  always_ff @(posedge clk)
    if (beat_ready)
      in_data <= beat_data;

  // CREDIT GRANTS
  // A grant is computed from values registered over two cycles, so a second
  // grant waits three cycles for them to catch up. Values that lag can only
  // show less room or more outstanding frames than there are.
  logic [2:0]  room_frames;
  logic [3:0]  outstanding;
  logic [23:0] need_bytes, need_bytes_q;
  logic        need_small;     // seven frames or fewer still to grant
  logic [2:0]  need_low;       // those frames, when need_small
  logic [1:0]  cooldown;
  logic [15:0] outstanding_full;
  logic [23:0] covered_bytes;
  logic [3:0]  grantable;

  assign outstanding_full = granted - received;
  assign covered_bytes    = {outstanding_full[14:0], 9'd0};
  assign need_bytes       = in_left > covered_bytes ? in_left - covered_bytes : 24'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_frames  <= '0;
      outstanding  <= '0;
      need_bytes_q <= '0;
      need_small   <= 1'b1;
      need_low     <= '0;
    end else begin
      room_frames  <= in_room >= 13'(ROOM_MARGIN + 512) ? 3'((in_room - 13'(ROOM_MARGIN)) >> 9) : 3'd0;
      outstanding  <= outstanding_full > 16'd15 ? 4'd15 : outstanding_full[3:0];
      need_bytes_q <= need_bytes;
      need_small   <= need_bytes_q <= 24'd3584;
      need_low     <= 3'((need_bytes_q[11:0] + 12'd511) >> 9);
    end
  end

  always_comb begin
    grantable    = {1'b0, room_frames} > outstanding ? {1'b0, room_frames} - outstanding : 4'd0;
    grant_frames = need_small && {1'b0, need_low} < grantable ? need_low : grantable[2:0];
    grant        = in_active && !job_taken && cooldown == 2'd0 && grant_frames != 3'd0 &&
                   (grant_frames >= 3'd4 || (need_small && grant_frames == need_low) ||
                    outstanding == 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cooldown       <= '0;
      credit_changed <= 1'b0;
    end else begin
      credit_changed <= grant;
      if (grant || job_taken)
        cooldown <= 2'd3;
      else if (cooldown != 2'd0)
        cooldown <= cooldown - 1'b1;
    end
  end

  // ABORT
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid <= 1'b0;
    end else begin
      abort_valid <= (cut && queue_count != 2'd0) || drop_rest ||
                     (slot_taken[0] && entries[0].abort_on_take) || (slot_taken[1] && entries[1].abort_on_take);
    end
  end
  assign abort_code = ERR_LINK_ERROR;

  // OUTPUT ROWS
  // Every beat but a job's last carries 16 bytes, so each beat with data is
  // one row of the frame buffer and only a frame's last row may be short.
  logic         ending;           // the job's last beat is in, its frame closes next
  logic         close_pending;
  logic         open_pending;
  logic         open_index;
  logic [1:0]   fill_slot, send_slot;
  logic [2:0]   slots_busy, slots_closed;
  logic         frame_active;
  logic [5:0]   frame_rows;
  logic [4:0]   last_row_bytes;   // bytes of the frame's latest row
  logic [9:0]   slot_length [4];
  logic [3:0]   slot_id;
  logic [7:0]   slot_tag [4];

  logic         drop_output;
  logic         slot_ok;
  logic         can_row;
  logic         beat_go;
  logic         row_out;

  assign drop_output  = !out_found;
  // A row waits a cycle after its write, which keeps the write choice out of the packer.
  assign slot_ok      = frame_active || slots_busy != 3'd4;
  assign can_row      = !row_valid && slot_ok && !close_pending && !ending;
  assign beat_go      = out_valid && !drop_output && can_row;
  assign out_ready    = drop_output || can_row;
  assign row_out      = beat_go && out_bytes != 5'd0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && out_valid && !out_last && out_bytes != 5'd16)
      $error("engine %0d: beat of %0d bytes before the job's last", ENGINE_ID, out_bytes);
`endif

  // FRAME CLOSE
  logic close_now;
  logic closed_frame;
  logic out_done_now;

  assign close_now    = close_pending && !row_valid;
  assign closed_frame = close_now && frame_active;
  assign out_done_now = ending && !close_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ending         <= 1'b0;
      close_pending  <= 1'b0;
      open_pending   <= 1'b0;
      row_valid      <= 1'b0;
      fill_slot      <= '0;
      send_slot      <= '0;
      slots_busy     <= '0;
      slots_closed   <= '0;
      frame_active   <= 1'b0;
      frame_rows     <= '0;
      last_row_bytes <= '0;
    end else begin
      if (row_valid && row_ready)
        row_valid <= 1'b0;

      // The row register loads whenever it is empty, so only its valid bit
      // and out_ready wait on the beat, and it is the one stage between the
      // engine and the frame buffer. A new frame's slot is labelled a cycle
      // after its first row.
      if (!row_valid) begin
        row_data <= out_data;
        row_addr <= {2'(ENGINE_ID), fill_slot, frame_rows[4:0]};
      end
      open_pending <= 1'b0;
      if (!frame_active)
        open_index <= out_index;
      if (open_pending) begin
        slot_id[fill_slot]  <= open_index;
        slot_tag[fill_slot] <= job_tag[open_index];
      end
      if (row_out) begin
        row_valid      <= 1'b1;
        if (!frame_active) begin
          frame_active <= 1'b1;
          open_pending <= 1'b1;
        end
        frame_rows     <= frame_rows + 1'b1;
        last_row_bytes <= out_bytes;
        if (frame_rows == 6'd31)
          close_pending <= 1'b1;
      end

      // job end
      if (beat_go && out_last) begin
        ending <= 1'b1;
        if (row_out || frame_active)
          close_pending <= 1'b1;
      end
      if (out_done_now)
        ending <= 1'b0;

      // closing a frame waits for its last row to reach the frame buffer
      if (close_now) begin
        close_pending <= 1'b0;
        if (frame_active) begin
          slot_length[fill_slot] <= {frame_rows[4:0] - 5'd1, 4'd0} + 10'(last_row_bytes);
          fill_slot              <= fill_slot + 1'b1;
          frame_active           <= 1'b0;
          frame_rows             <= '0;
        end
      end

      // slot accounting
      slots_busy   <= slots_busy + 3'(row_out && !frame_active) - 3'(frame_free) -
                      3'(frame_take && !frame_sent);
      slots_closed <= slots_closed + 3'(closed_frame) - 3'(frame_take);
      if (frame_take)
        send_slot <= send_slot + 1'b1;
    end
  end

  // FRAME TO THE TRANSMITTER
  logic head_slot_entry;
  assign head_slot_entry = slot_id[send_slot];
  assign frame_valid   = slots_closed != 3'd0;
  assign frame_length  = slot_length[send_slot];
  assign frame_tag     = slot_tag[send_slot];
  assign frame_discard = entries[head_slot_entry].discard;
  assign frame_base    = {2'(ENGINE_ID), send_slot, 5'd0};

  // STATUS
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t head;
  /* verilator lint_on UNUSEDSIGNAL */
  job_desc_t head_desc;
  logic   status_go;
  assign head      = entries[head_slot];
  assign head_desc = job_desc[head_slot];
  // The engine's status is taken into a register at once, so st_ready never
  // waits on the status store.
  hi_pkg::engine_status_t held;
  logic   held_valid;

  assign st_ready  = !held_valid && head.valid && head.out_done && head.frames == 3'd0 &&
                     head.beat_done;
  assign rec_valid = held_valid;
  assign status_go = held_valid && rec_taken;

  // An engine gives its status before the end of the input after a format
  // error or a trailer. The host sends none of a job's data once it has the
  // status, so the rest is dropped here and the engine's drain is ended by
  // an abort. No later job is queued while the head's input is open.
  assign drop_rest = status_go &&
                     !(head.in_done || (done_pulse && done_slot == head_slot));

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (st_valid && st_ready)
      held_valid <= 1'b1;
    else if (status_go)
      held_valid <= 1'b0;
    if (st_valid && st_ready)
      held <= st;
  end

  // A verdict of the dispatcher's own (STREAM_FAILED, LINK_ERROR, RESET_ERROR)
  // discards the job's output, so the record claims neither output nor an end.
  logic replaced;
  assign replaced = head.code != 8'd0;
  assign rec_data = make_record(job_tag[head_slot], head_desc, 8'(ENGINE_ID),
                                replaced ? head.code : held.error,
                                replaced ? 1'b0 : held.stream_end,
                                replaced ? 1'b1 : held.stream_failed,
                                held.bytes_in, replaced ? 32'd0 : held.bytes_out, held.check, held.cycles);
  assign rec_has_data = head.has_data;
  assign rec_data_seq = head.data_seq;
  assign rec_unbind   = head_desc.finish;

  // ENTRY UPDATES
  logic [15:0] void_span;
  logic        void_hit [2];
  logic        fail_hit [2];
  logic        broken_from_void;

  assign void_span = void_end - void_first;

  // A void is applied a cycle after the event, from registered compares.
  // Nothing is sent in between, and a slot filled in that cycle is skipped.
  logic [1:0] void_seen, pushed;
  logic       sweep_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      void_seen  <= '0;
      pushed     <= '0;
      sweep_seen <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        void_seen[k] <= void_event && entries[k].valid && entries[k].has_data &&
                        16'(entries[k].data_seq - void_first) < void_span;
        pushed[k]    <= push_valid && push_slot == k[0];
      end
      sweep_seen <= sweep_hit;
    end
  end

  // The marks follow in queue order a cycle later. A slot filled in either
  // cycle is left alone.
  logic [1:0] void_mark, fail_mark, mark_void, mark_fail;
  logic       broken_mark, mark_broken;

  always_comb begin
    logic failing;
    failing   = sweep_seen;
    mark_void = '0;
    mark_fail = '0;
    for (int i = 0; i < 2; i++) begin
      logic p;
      p = head_slot ^ i[0];
      if (entries[p].valid && !pushed[p] && !(push_valid && push_slot == p)) begin
        if (void_seen[p]) begin
          mark_void[p] = 1'b1;
          failing      = 1'b1;
        end else if (job_desc[p].start) begin
          failing = 1'b0;
        end else begin
          mark_fail[p] = failing;
        end
      end
    end
    mark_broken = failing;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      void_mark   <= '0;
      fail_mark   <= '0;
      broken_mark <= 1'b0;
    end else begin
      void_mark   <= mark_void;
      fail_mark   <= mark_fail;
      broken_mark <= mark_broken && (|void_seen || sweep_seen);
    end
  end

  // Each field of each slot is decided from registered state and this
  // cycle's events only, never from another field's next value.

  always_ff @(posedge clk) begin
    if (rst)
      done_pulse <= 1'b0;
    else
      done_pulse <= input_complete && input_found;
    done_slot <= input_index;
  end

  always_comb begin
    logic close_index;
    logic take_index;

    close_index = slot_id[fill_slot];
    take_index  = head_slot_entry;

    // void and stream-failed marks worked out a cycle earlier
    for (int k = 0; k < 2; k++) begin
      void_hit[k] = void_mark[k] && entries[k].valid;
      fail_hit[k] = fail_mark[k] && entries[k].valid;
    end
    broken_from_void = broken_mark;

    for (int i = 0; i < 2; i++) begin
      logic taken_now;
      logic cut_hit;
      taken_now = entries[i].beat_done || slot_taken[i];
      cut_hit   = cut && entries[i].valid;

      next_entries[i] = entries[i];
      if (slot_taken[i])
        next_entries[i].beat_done = 1'b1;
      if ((done_pulse && done_slot == i[0]) ||
          (slot_taken[i] && entries[i].abort_on_take) ||
          (cut_hit && taken_now))
        next_entries[i].in_done = 1'b1;
      if (cut_hit && !taken_now)
        next_entries[i].abort_on_take = 1'b1;
      if (out_done_now && out_found && out_index == i[0])
        next_entries[i].out_done = 1'b1;

      next_entries[i].frames = entries[i].frames +
                               3'(closed_frame && close_index == i[0]) -
                               3'(frame_take && take_index == i[0]);
      if (frame_take && frame_sent && take_index == i[0]) begin
        next_entries[i].has_data = 1'b1;
        next_entries[i].data_seq = frame_seq;
      end

      // a loss outranks every other verdict of a job still without a status
      if (void_hit[i]) begin
        next_entries[i].discard  = 1'b1;
        next_entries[i].has_data = 1'b0;
        if (entries[i].code != ERR_LINK_ERROR)
          next_entries[i].code = ERR_RESET_ERROR;
      end else if (fail_hit[i] && entries[i].code == 8'd0) begin
        next_entries[i].code    = ERR_STREAM_FAILED;
        next_entries[i].discard = 1'b1;
      end
      if (cut_hit) begin
        next_entries[i].code    = ERR_LINK_ERROR;
        next_entries[i].discard = 1'b1;
      end

      if (status_go && head_slot == i[0])
        next_entries[i] = '0;

      // a job pushed in the cycle of the loss is one of its jobs
      if (push_valid && push_slot == i[0]) begin
        next_entries[i]               = '0;
        next_entries[i].valid         = 1'b1;
        next_entries[i].code          = cut ? ERR_LINK_ERROR : 8'd0;
        next_entries[i].discard       = cut;
        next_entries[i].abort_on_take = cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      job_tag[push_slot]  <= push_tag;
      job_desc[push_slot] <= push_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entries[0] <= '0;
      entries[1] <= '0;
      head_slot  <= 1'b0;
      broken     <= 1'b0;
    end else begin
      entries <= next_entries;
      if (status_go)
        head_slot <= !head_slot;
      if ((push_valid && push_desc.start) || clear_broken)
        broken <= 1'b0;
      if (set_broken || cut_break || (cut && (queue_count != 2'd0 || push_valid)) || broken_from_void)
        broken <= 1'b1;
    end
  end

endmodule
