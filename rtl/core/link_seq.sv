// Link sequencing state of the core: numbers, acknowledges, replays and link resets.
module link_seq #(
  parameter int ACK_BYTES     = 2048,
  parameter int ACK_CYCLES    = 360,    // 4 us at 90 MHz
  parameter int REPLAY_CYCLES = 1800,   // 20 us at 90 MHz
  parameter int DATA_WINDOW   = 64,     // unacknowledged DATA frames tracked
  parameter int RELEASE_HOLD  = 512     // cycles the old numbers stay released after a peer reset
) (
  input  logic        clk,
  input  logic        rst,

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

  // STATE
  output logic [15:0] expected,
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
  output logic        flush,
  output logic        retain_event,
  output logic [15:0] void_first,
  output logic [15:0] void_end
);

  import hi_pkg::*;

  // ACKNOWLEDGE WINDOW
  logic [15:0] window_size;
  logic [15:0] ack_offset;
  logic        ack_in_window;
  logic        outstanding;

  assign window_size   = next_seq - last_ack;
  assign ack_offset    = hdr_ack - last_ack;
  assign ack_in_window = ack_offset <= window_size;
  assign outstanding   = window_size != 16'd0;

  // UNACKNOWLEDGED DATA FRAMES
  logic        data_empty, data_ready, unused_data_valid;
  logic [15:0] data_head;
  logic [$clog2(DATA_WINDOW):0] data_count, unused_data_free;
  logic        data_pop;
  logic        peer_reset;
  logic [15:0] head_offset;

  // The pop is decided from registered values and skips the cycle after a
  // pop, when they still describe the entry that went.
  logic data_acked_q;
  logic data_popped;

  assign head_offset = data_head - last_ack;
  assign data_pop    = data_acked_q && !data_popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_acked_q <= 1'b0;
      data_popped  <= 1'b0;
    end else begin
      data_acked_q <= !data_empty && head_offset >= window_size && !tx_retain_lost && !peer_reset;
      data_popped  <= data_pop;
    end
  end

  hi_fifo #(.WIDTH(16), .DEPTH(DATA_WINDOW), .AHEAD(1'b1), .STYLE("distributed")) data_frames (
    .clk, .rst,
    .clear     (peer_reset || tx_retain_lost),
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

  // CONTROL REQUESTS
  logic reset_ack_pending, link_reset_pending, resync_pending;
  logic resync_unconfirmed, replay_after_resync;
  logic [$clog2(REPLAY_CYCLES+1)-1:0] reset_timer, replay_timer;
  logic [$clog2(ACK_CYCLES+1)-1:0]    ack_timer;
  logic [12:0]  ack_bytes;
  logic [15:0]  ack_sent_value;
  logic         nak_done;
  logic [15:0]  nak_for;

  assign peer_reset = ctrl_valid && ctrl_op == CTRL_LINK_RESET;

  always_comb begin
    ctrl_req       = reset_ack_pending || link_reset_pending || resync_pending;
    ctrl_req_op    = CTRL_RESYNC;
    ctrl_req_byte1 = 8'd0;
    ctrl_req_arg   = next_seq;
    if (reset_ack_pending) begin
      ctrl_req_op  = CTRL_RESET_ACK;
      ctrl_req_arg = 16'd0;
    end else if (link_reset_pending) begin
      ctrl_req_op    = CTRL_LINK_RESET;
      ctrl_req_byte1 = 8'd1;
      ctrl_req_arg   = 16'd0;
    end
  end

  // After a peer LINK_RESET the retain buffer still holds frames of the old
  // numbering. They are released by holding tx_release_seq at the old next
  // number, and no sequenced frame is sent until the hold ends.
  logic [$clog2(RELEASE_HOLD+1)-1:0] hold_count;
  logic [15:0] hold_value;

  assign resync_wait    = resync_pending || hold_count != '0;
  always_ff @(posedge clk) begin
    if (rst)
      ack_req <= 1'b0;
    else
      ack_req <= link_up && expected != ack_sent_value && !(tx_header && tx_ack_carried) &&
                 (ack_bytes >= 13'(ACK_BYTES) || ack_timer >= ACK_CYCLES[$bits(ack_timer)-1:0]);
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      expected            <= '0;
      next_seq            <= '0;
      last_ack            <= '0;
      credit              <= '0;
      data_sent           <= '0;
      link_up             <= 1'b0;
      reset_ack_pending   <= 1'b0;
      link_reset_pending  <= 1'b1;
      resync_pending      <= 1'b0;
      resync_unconfirmed  <= 1'b0;
      replay_after_resync <= 1'b0;
      reset_timer         <= '0;
      replay_timer        <= '0;
      ack_timer           <= '0;
      ack_bytes           <= '0;
      ack_sent_value      <= '0;
      nak_req             <= 1'b0;
      nak_done            <= 1'b0;
      nak_for             <= '0;
      tx_replay_valid     <= 1'b0;
      tx_replay_seq       <= '0;
      hold_count          <= '0;
      hold_value          <= '0;
      tx_release_seq      <= '0;
      flush               <= 1'b0;
      retain_event        <= 1'b0;
      void_first          <= '0;
      void_end            <= '0;
    end else begin
      tx_replay_valid <= 1'b0;
      flush           <= 1'b0;
      retain_event    <= 1'b0;
      tx_release_seq  <= hold_count != '0 ? hold_value : last_ack;

      // INBOUND SEQUENCE
      if (frame_taken)
        expected <= expected + 1'b1;
      if (ctrl_valid && ctrl_op == CTRL_RESYNC && link_up)
        expected <= ctrl_arg;

      // ACKNOWLEDGE POLICY
      if (tx_header && tx_ack_carried) begin
        ack_sent_value <= tx_ack_field;
        ack_bytes      <= frame_taken ? 13'(frame_bytes) : 13'd0;
      end else if (frame_taken && ack_bytes < 13'(ACK_BYTES)) begin
        ack_bytes <= ack_bytes + 13'(frame_bytes);
      end
      if (expected == ack_sent_value)
        ack_timer <= '0;
      else if (ack_timer < ACK_CYCLES[$bits(ack_timer)-1:0])
        ack_timer <= ack_timer + 1'b1;

      // NAK ONCE PER EXPECTED NUMBER
      if ((frame_gap || crc_error) && link_up && !(nak_done && nak_for == expected))
        nak_req <= 1'b1;
      if (tx_header && tx_nak_carried) begin
        nak_req  <= 1'b0;
        nak_done <= 1'b1;
        nak_for  <= tx_ack_field;
      end

      // OUTBOUND SEQUENCE AND CREDIT
      if (tx_header && tx_sequenced)
        next_seq <= next_seq + 1'b1;
      if (tx_header && tx_data)
        data_sent <= data_sent + 1'b1;
      if (credit_valid && link_up && !credit_behind)
        credit <= credit_count;

      // RECEIVED ACKNOWLEDGE
      replay_timer <= outstanding && replay_timer < REPLAY_CYCLES[$bits(replay_timer)-1:0] ?
                      replay_timer + 1'b1 : '0;
      if (hdr_valid && hdr_ack_valid && link_up) begin
        if (ack_in_window) begin
          if (hdr_ack != last_ack)
            replay_timer <= '0;
          last_ack           <= hdr_ack;
          resync_unconfirmed <= 1'b0;
        end
        if (hdr_nak) begin
          if (ack_in_window && hdr_ack != next_seq) begin
            tx_replay_valid <= 1'b1;
            tx_replay_seq   <= hdr_ack;
            replay_timer    <= '0;
          end else if (!ack_in_window && resync_unconfirmed) begin
            resync_pending      <= 1'b1;
            replay_after_resync <= 1'b1;
          end
        end
      end else if (outstanding && replay_timer == REPLAY_CYCLES[$bits(replay_timer)-1:0]) begin
        if (resync_unconfirmed) begin
          resync_pending      <= 1'b1;
          replay_after_resync <= 1'b1;
        end else begin
          tx_replay_valid <= 1'b1;
          tx_replay_seq   <= last_ack;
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
          CTRL_RESYNC: begin
            resync_pending <= 1'b0;
            if (replay_after_resync && outstanding) begin
              tx_replay_valid <= 1'b1;
              tx_replay_seq   <= last_ack;
            end
            replay_after_resync <= 1'b0;
          end
          default: ;
        endcase
      end

      // LINK RESET HANDSHAKE
      if (!link_up && !link_reset_pending) begin
        if (reset_timer == REPLAY_CYCLES[$bits(reset_timer)-1:0])
          link_reset_pending <= 1'b1;
        else
          reset_timer <= reset_timer + 1'b1;
      end
      if (ctrl_valid && ctrl_op == CTRL_RESET_ACK && !link_up) begin
        link_up            <= 1'b1;
        link_reset_pending <= 1'b0;
      end

      // TX RETAIN BUFFER LOST
      if (tx_retain_lost) begin
        retain_event <= 1'b1;
        void_first   <= last_ack;
        void_end     <= next_seq;
        last_ack     <= next_seq;
        data_sent    <= data_sent - 32'(data_count);
        replay_timer <= '0;
        if (link_up) begin
          resync_pending      <= 1'b1;
          resync_unconfirmed  <= 1'b1;
          replay_after_resync <= 1'b0;
        end
      end

      // PEER LINK RESET
      if (hold_count != '0)
        hold_count <= hold_count - 1'b1;
      if (peer_reset) begin
        hold_count          <= ($bits(hold_count))'(RELEASE_HOLD);
        hold_value          <= next_seq;
        flush               <= 1'b1;
        expected            <= '0;
        next_seq            <= '0;
        last_ack            <= '0;
        credit              <= '0;
        data_sent           <= '0;
        reset_ack_pending   <= 1'b1;
        resync_pending      <= 1'b0;
        resync_unconfirmed  <= 1'b0;
        replay_after_resync <= 1'b0;
        replay_timer        <= '0;
        ack_timer           <= '0;
        ack_bytes           <= '0;
        ack_sent_value      <= '0;
        nak_req             <= 1'b0;
        nak_done            <= 1'b0;
      end
    end
  end

endmodule
