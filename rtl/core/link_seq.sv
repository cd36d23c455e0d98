// Link sequencing state of the core: numbers, acknowledges, replays, resyncs and link resets.
module link_seq #(
  parameter int ACK_BYTES     = 2048,
  parameter int ACK_CYCLES    = 360,    // 4 us at 90 MHz
  parameter int REPLAY_CYCLES = 1800,   // 20 us at 90 MHz
  parameter int DATA_WINDOW   = 64,     // unacknowledged DATA frames tracked
  parameter int SETTLE_CYCLES = 4       // from RESYNC_ACK until the status store has seen its acknowledge
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  epoch,            // core resets, counted in the mgmt domain

  // INBOUND EVENTS
  input  logic        hdr_valid,
  input  logic        hdr_ack_valid,
  input  logic        hdr_nak,
  input  logic [15:0] hdr_ack,
  input  logic        frame_taken,
  input  logic [9:0]  frame_bytes,
  input  logic        frame_gap,
  input  logic        crc_error,
  input  logic        credit_valid,
  input  logic [31:0] credit_count,
  input  logic        ctrl_valid,
  input  logic [7:0]  ctrl_op,
  input  logic [15:0] ctrl_arg,

  // OUTBOUND EVENTS
  input  logic        tx_header,
  input  logic        tx_sequenced,
  input  logic        tx_data,
  input  logic        tx_ack_carried,
  input  logic        tx_nak_carried,
  input  logic [15:0] tx_ack_field,
  input  logic        tx_ctrl_done,
  input  logic [7:0]  tx_ctrl_op,
  input  logic        tx_retain_lost,
  input  logic        release_settled,  // the status store has freed every acknowledged status

  // STATE
  output logic [15:0] expected,
  output logic [15:0] acknowledge,      // one past the last frame accepted
  output logic [15:0] next_seq,
  output logic [15:0] last_ack,
  output logic        link_up,
  output logic        data_credit_ok,
  output logic        resync_wait,

  // FRAME REQUESTS
  output logic        ack_req,
  output logic        nak_req,
  output logic        ctrl_req,
  output logic [7:0]  ctrl_req_op,
  output logic [7:0]  ctrl_req_byte1,
  output logic [15:0] ctrl_req_arg,

  // SHELL RETAIN BUFFER
  output logic        tx_replay_valid,
  output logic [15:0] tx_replay_seq,
  output logic [15:0] tx_release_seq,

  // DISPATCHER EVENTS
  output logic        peer_reset,       // a peer LINK_RESET is taken in this cycle
  output logic        flush,
  output logic        retain_event,
  output logic [15:0] void_first,
  output logic [15:0] void_end
);

  import hi_pkg::*;

  // ACKNOWLEDGE WINDOW
  // An acknowledge is in the window when it lies in [last_ack, next_seq] in
  // 16-bit serial order. It is compared against both bounds side by side,
  // which keeps one carry chain between hdr_ack and the state it moves.
  logic        ack_above, ack_below;
  logic        ack_in_window;
  logic        outstanding;

  assign ack_above     = hdr_ack >= last_ack;
  assign ack_below     = hdr_ack <= next_seq;
  assign ack_in_window = last_ack <= next_seq ? ack_above && ack_below : ack_above || ack_below;
  assign outstanding   = next_seq != last_ack;

  // TX RESET STATE
  logic        resync_waiting;   // no sequenced frame until RESYNC_ACK and the void decision
  logic        resync_answered;
  logic        resync_closing;   // holds resync_wait until the status store has seen the void event
  logic [15:0] resync_seq;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] settle_count;
  logic        void_now;

  // UNACKNOWLEDGED DATA FRAMES
  logic        data_empty, data_ready, unused_data_valid;
  logic [15:0] data_head;
  logic [$clog2(DATA_WINDOW):0] data_count, unused_data_free;
  logic        data_pop;
  logic        head_acked;

  // The pop is decided from registered values and skips the cycle after a
  // pop, when they still describe the entry that went.
  logic data_acked_q;
  logic data_popped;
  logic ack_moved;        // last_ack took a new value in the cycle before

  // The head is acknowledged when it lies outside [last_ack, next_seq).
  // Compares against both bounds side by side keep one carry chain behind
  // the RAM read.
  logic head_above, head_below;

  assign head_above = data_head >= last_ack;
  assign head_below = data_head < next_seq;
  assign head_acked = !data_empty && (last_ack <= next_seq ? !(head_above && head_below) :
                                                             !(head_above || head_below));
  assign data_pop    = data_acked_q && !data_popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_acked_q <= 1'b0;
      data_popped  <= 1'b0;
      ack_moved    <= 1'b0;
    end else begin
      data_acked_q <= head_acked && !void_now && !peer_reset;
      data_popped  <= data_pop;
      ack_moved    <= hdr_valid && hdr_ack_valid && link_up && ack_in_window && hdr_ack != last_ack;
    end
  end

  hi_fifo #(.WIDTH(16), .DEPTH(DATA_WINDOW), .AHEAD(1'b1), .STYLE("distributed")) data_frames (
    .clk, .rst,
    .clear     (peer_reset || void_now),
    .in_valid  (tx_header && tx_data),
    .in_ready  (data_ready),
    .in_data   (next_seq),
    .out_valid (unused_data_valid),
    .out_ready (data_pop),
    .out_data  (data_head),
    .ram_count (data_count),
    .ram_free  (unused_data_free),
    .empty     (data_empty)
  );

  logic [31:0] credit, data_sent;
  logic [31:0] credit_left;
  logic        credit_behind;

  assign credit_left    = credit - data_sent;
  assign credit_behind  = $signed(credit_count - credit) < 0;
  // Two register stages, so the flag lags data_sent by three cycles. A DATA
  // frame keeps the builder four cycles or more, so no frame starts on a
  // stale credit.
  logic [31:0] credit_left_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_left_q  <= '0;
      data_credit_ok <= 1'b0;
    end else begin
      credit_left_q  <= credit_left;
      data_credit_ok <= !credit_left_q[31] && credit_left_q != 32'd0 && data_ready &&
                        !(tx_header && tx_data);
    end
  end

  // The void decision waits for the answer's acknowledge to have freed the
  // statuses and DATA frames below it, so only frames the ASIC never took
  // are counted as void. It uses the registered head check, which still
  // holds when neither a pop nor a new acknowledge came in the cycle before.
  assign void_now = resync_answered && settle_count == '0 && release_settled && !ack_moved &&
                    !data_acked_q && !data_popped;

  // CONTROL REQUESTS
  logic reset_ack_pending, link_reset_pending, resync_pending, answer_pending;
  logic [7:0]   peer_epoch;
  logic [15:0]  answer_seq;
  logic [$clog2(REPLAY_CYCLES+1)-1:0] reset_timer, replay_timer;
  logic [$clog2(ACK_CYCLES+1)-1:0]    ack_timer;
  logic [12:0]  ack_bytes;
  logic [15:0]  ack_sent_value;
  logic         ack_owed;
  logic         nak_done;
  logic [15:0]  nak_for;
  logic         nak_spent;

  // A LINK_RESET from the peer counts only once the own one is answered.
  assign peer_reset = ctrl_valid && ctrl_op == CTRL_LINK_RESET && link_up;
  assign nak_spent  = nak_done && nak_for == expected;

  always_comb begin
    ctrl_req       = reset_ack_pending || link_reset_pending || answer_pending || resync_pending;
    ctrl_req_op    = CTRL_RESYNC;
    ctrl_req_byte1 = 8'd0;
    ctrl_req_arg   = resync_seq;
    if (reset_ack_pending) begin
      ctrl_req_op  = CTRL_RESET_ACK;
      ctrl_req_arg = {8'd0, peer_epoch};
    end else if (link_reset_pending) begin
      ctrl_req_op    = CTRL_LINK_RESET;
      ctrl_req_byte1 = 8'd1;
      ctrl_req_arg   = {8'd0, epoch};
    end else if (answer_pending) begin
      ctrl_req_op  = CTRL_RESYNC_ACK;
      ctrl_req_arg = answer_seq;
    end
  end

  assign resync_wait = resync_waiting || resync_closing;

  logic [12:0] ack_bytes_taken, ack_bytes_idle;

  always_comb begin
    ack_bytes_idle  = tx_header && tx_ack_carried ? 13'd0 : ack_bytes;
    ack_bytes_taken = tx_header && tx_ack_carried ? 13'(frame_bytes) :
                      ack_bytes < 13'(ACK_BYTES) ? ack_bytes + 13'(frame_bytes) : ack_bytes;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ack_req <= 1'b0;
    else
      ack_req <= link_up && !(tx_header && tx_ack_carried) &&
                 (ack_owed || (acknowledge != ack_sent_value &&
                  (ack_bytes >= 13'(ACK_BYTES) || ack_timer >= ACK_CYCLES[$bits(ack_timer)-1:0])));
  end

  // REPLAY TIMER
  // Every event that restarts the timer is gathered into one clear.
  logic replay_clear;

  assign replay_clear = (hdr_valid && hdr_ack_valid && link_up && ack_in_window &&
                         (hdr_ack != last_ack || (hdr_nak && hdr_ack != next_seq && !resync_waiting))) ||
                        (tx_ctrl_done && tx_ctrl_op == CTRL_RESYNC) || (tx_retain_lost && link_up) ||
                        peer_reset;

  always_ff @(posedge clk)
    if (rst || replay_clear)
      replay_timer <= '0;
    else
      replay_timer <= (outstanding || resync_waiting) &&
                      replay_timer < REPLAY_CYCLES[$bits(replay_timer)-1:0] ? replay_timer + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected           <= '0;
      acknowledge        <= '0;
      next_seq           <= '0;
      last_ack           <= '0;
      credit             <= '0;
      data_sent          <= '0;
      link_up            <= 1'b0;
      reset_ack_pending  <= 1'b0;
      link_reset_pending <= 1'b1;
      resync_pending     <= 1'b0;
      answer_pending     <= 1'b0;
      answer_seq         <= '0;
      peer_epoch         <= '0;
      resync_waiting     <= 1'b0;
      resync_answered    <= 1'b0;
      resync_closing     <= 1'b0;
      resync_seq         <= '0;
      settle_count       <= '0;
      reset_timer        <= '0;
      ack_timer          <= '0;
      ack_bytes          <= '0;
      ack_sent_value     <= '0;
      ack_owed           <= 1'b0;
      nak_req            <= 1'b0;
      nak_done           <= 1'b0;
      nak_for            <= '0;
      tx_replay_valid    <= 1'b0;
      tx_replay_seq      <= '0;
      tx_release_seq     <= '0;
      flush              <= 1'b0;
      retain_event       <= 1'b0;
      void_first         <= '0;
      void_end           <= '0;
    end else begin
      tx_replay_valid <= 1'b0;
      flush           <= 1'b0;
      retain_event    <= 1'b0;
      resync_closing  <= 1'b0;
      tx_release_seq  <= last_ack;
      // The number is loaded in every cycle, as only its value beside
      // tx_replay_valid counts. A nak replays from its acknowledge, a
      // timeout from last_ack.
      tx_replay_seq   <= hdr_valid && hdr_ack_valid && link_up ? hdr_ack : last_ack;

      // INBOUND SEQUENCE
      // A RESYNC moves the expected number only. The acknowledge catches up
      // with the first frame taken at or after it.
      if (frame_taken) begin
        expected    <= expected + 1'b1;
        acknowledge <= expected + 1'b1;
      end
      if (ctrl_valid && ctrl_op == CTRL_RESYNC && link_up) begin
        expected       <= ctrl_arg;
        answer_pending <= 1'b1;
        answer_seq     <= ctrl_arg;
      end

      // ACKNOWLEDGE POLICY
      // both counts are ready before frame_taken, which picks one last
      if (tx_header && tx_ack_carried)
        ack_sent_value <= tx_ack_field;
      ack_bytes <= frame_taken ? ack_bytes_taken : ack_bytes_idle;
      if (acknowledge == ack_sent_value)
        ack_timer <= '0;
      else if (ack_timer < ACK_CYCLES[$bits(ack_timer)-1:0])
        ack_timer <= ack_timer + 1'b1;

      // DROPPED FRAMES
      // The first drop for an expected number asks for a replay. Every later
      // sequenced frame dropped for its number gets a plain ACK, so a lost
      // nak cannot leave the peer's retain buffer full.
      if (tx_header && tx_ack_carried)
        ack_owed <= 1'b0;
      if ((frame_gap || crc_error) && link_up && !nak_spent)
        nak_req <= 1'b1;
      if (frame_gap && link_up && nak_spent)
        ack_owed <= 1'b1;
      if (tx_header && tx_nak_carried) begin
        nak_req  <= 1'b0;
        nak_done <= 1'b1;
        nak_for  <= tx_ack_field;
      end
      if (ctrl_valid && ctrl_op == CTRL_RESYNC && link_up) begin
        nak_req  <= 1'b0;
        nak_done <= 1'b0;
      end

      // OUTBOUND SEQUENCE AND CREDIT
      if (tx_header && tx_sequenced)
        next_seq <= next_seq + 1'b1;
      if (tx_header && tx_data)
        data_sent <= data_sent + 1'b1;
      if (credit_valid && link_up && !credit_behind)
        credit <= credit_count;

      // RECEIVED ACKNOWLEDGE
      // Acknowledges are applied while a RESYNC waits for its answer, so a
      // status that reached the peer frees its tag before the tag comes back.
      if (hdr_valid && hdr_ack_valid && link_up) begin
        if (ack_in_window)
          last_ack <= hdr_ack;
        if (hdr_nak && ack_in_window && hdr_ack != next_seq && !resync_waiting)
          tx_replay_valid <= 1'b1;
      end else if (replay_timer == REPLAY_CYCLES[$bits(replay_timer)-1:0]) begin
        if (resync_waiting) begin
          if (!resync_answered)
            resync_pending <= 1'b1;
        end else if (outstanding) begin
          tx_replay_valid <= 1'b1;
        end
      end

      // CONTROL FRAMES SENT
      if (tx_ctrl_done) begin
        case (tx_ctrl_op)
          CTRL_RESET_ACK:  reset_ack_pending <= 1'b0;
          CTRL_LINK_RESET: begin
            link_reset_pending <= 1'b0;
            reset_timer        <= '0;
          end
          CTRL_RESYNC: resync_pending <= 1'b0;
          CTRL_RESYNC_ACK: answer_pending <= ctrl_valid && ctrl_op == CTRL_RESYNC && link_up;
          default: ;
        endcase
      end

      // LINK RESET HANDSHAKE
      // Only an answer with the own epoch ends it, so the answer to an
      // earlier repeat cannot open the link twice.
      if (!link_up && !link_reset_pending) begin
        if (reset_timer == REPLAY_CYCLES[$bits(reset_timer)-1:0])
          link_reset_pending <= 1'b1;
        else
          reset_timer <= reset_timer + 1'b1;
      end
      if (ctrl_valid && ctrl_op == CTRL_RESET_ACK && !link_up && ctrl_arg[7:0] == epoch) begin
        link_up            <= 1'b1;
        link_reset_pending <= 1'b0;
      end

      // TX RETAIN BUFFER LOST
      // Nothing sequenced leaves until RESYNC_ACK, so next_seq stays at the
      // RESYNC number meanwhile.
      if (tx_retain_lost && link_up) begin
        resync_waiting  <= 1'b1;
        resync_answered <= 1'b0;
        resync_pending  <= 1'b1;
        resync_seq      <= next_seq;
      end
      if (ctrl_valid && ctrl_op == CTRL_RESYNC_ACK && resync_waiting && !resync_answered &&
          ctrl_arg == resync_seq && !tx_retain_lost) begin
        resync_answered <= 1'b1;
        resync_pending  <= 1'b0;
        settle_count    <= ($bits(settle_count))'(SETTLE_CYCLES);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end

      // VOID FRAMES
      // Frames from the answer's acknowledge up to the RESYNC number never
      // reached the peer. Their DATA frames give back their credit.
      if (void_now && !tx_retain_lost) begin
        retain_event    <= 1'b1;
        void_first      <= last_ack;
        void_end        <= resync_seq;
        last_ack        <= resync_seq;
        data_sent       <= data_sent - 32'(data_count);
        resync_waiting  <= 1'b0;
        resync_answered <= 1'b0;
        resync_closing  <= 1'b1;
      end

      // PEER LINK RESET
      // The flush also drops every outbound frame not yet on the wire, in the
      // core and in the shell, so no frame of the old numbering is sent or
      // replayed after the reset.
      if (peer_reset) begin
        peer_epoch        <= ctrl_arg[7:0];
        flush             <= 1'b1;
        expected          <= '0;
        acknowledge       <= '0;
        next_seq          <= '0;
        last_ack          <= '0;
        credit            <= '0;
        data_sent         <= '0;
        reset_ack_pending <= 1'b1;
        resync_pending    <= 1'b0;
        answer_pending    <= 1'b0;
        resync_waiting    <= 1'b0;
        resync_answered   <= 1'b0;
        settle_count      <= '0;
        ack_timer         <= '0;
        ack_bytes         <= '0;
        ack_sent_value    <= '0;
        ack_owed          <= 1'b0;
        nak_req           <= 1'b0;
        nak_done          <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // An acknowledge beyond the next number to be sent is the peer's fault.
  // It is ignored, and a simulation stops on it.
  always_ff @(posedge clk)
    if (!rst && hdr_valid && hdr_ack_valid && link_up && !ack_in_window && $signed(hdr_ack - next_seq) > 0)
      $error("acknowledge %0d beyond the next sequence number %0d", hdr_ack, next_seq);
`endif

endmodule
