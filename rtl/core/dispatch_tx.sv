// Outbound frame builder: frame buffer, frame choice, headers and credit grants.
module dispatch_tx #(
  parameter int ENGINES       = 4,
  parameter int CREDIT_REPEAT = 5760   // 64 us at 90 MHz
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,   // job state reset, the frame in hand is finished

  // FRAME BUFFER ROWS
  input  logic [ENGINES-1:0]        row_valid,
  output logic [ENGINES-1:0]        row_ready,
  input  logic [ENGINES-1:0][8:0]   row_addr,
  input  logic [ENGINES-1:0][127:0] row_data,

  // DATA FRAMES
  input  logic [ENGINES-1:0]        frame_valid,
  input  logic [ENGINES-1:0][9:0]   frame_length,
  input  logic [ENGINES-1:0][7:0]   frame_tag,
  input  logic [ENGINES-1:0]        frame_discard,
  input  logic [ENGINES-1:0][8:0]   frame_base,
  output logic [ENGINES-1:0]        frame_take,
  output logic                      frame_sent,
  output logic [15:0]               frame_seq,
  output logic [ENGINES-1:0]        frame_free,

  // INBOUND CREDIT GRANTS
  input  logic [ENGINES-1:0]        credit_open,
  input  logic [ENGINES-1:0][7:0]   credit_tag,
  input  logic [ENGINES-1:0][15:0]  credit_granted,
  input  logic [ENGINES-1:0]        credit_changed,

  // STATUS FRAMES
  input  logic                      status_valid,
  input  logic [7:0]                status_tag,
  input  logic [191:0]              status_data,
  output logic                      status_taken,
  output logic [15:0]               status_seq,

  // LINK
  input  logic                      tx_up,
  input  logic                      tx_abort,
  input  logic                      void_event,
  input  logic                      link_up,
  input  logic                      resync_wait,
  input  logic                      sweep_busy,
  input  logic [15:0]               expected,
  input  logic [15:0]               acknowledge,
  input  logic [15:0]               next_seq,
  input  logic                      data_credit_ok,
  input  logic                      ack_req,
  input  logic                      nak_req,
  input  logic                      ctrl_req,
  input  logic [7:0]                ctrl_op,
  input  logic [7:0]                ctrl_byte1,
  input  logic [15:0]               ctrl_arg,
  output logic                      tx_header,
  output logic                      tx_sequenced,
  output logic                      tx_data,
  output logic                      tx_ack_carried,
  output logic                      tx_nak_carried,
  output logic [15:0]               tx_ack_field,
  output logic                      tx_ctrl_done,
  output logic [7:0]                tx_ctrl_op,

  // BEATS
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [127:0]              out_data,
  output logic                      out_first,
  output logic                      out_last,
  output logic [4:0]                out_bytes
);

  import hi_pkg::*;

  localparam int BEAT_DEPTH = 8;

  // FRAME BUFFER
  (* ram_style = "block" *) logic [127:0] frame_rows [512];

  logic [ENGINES-1:0] write_grant;
  logic [ENGINES-1:0] write_after;   // engines after the one served last
  logic [8:0]   read_addr;
  logic [127:0] read_data;

  // Round robin as a masked first-one search, with a one-hot grant that
  // drives the row multiplexer directly, so the choice is two levels deep.
  // The search is written out bit by bit, as a subtraction maps to a ripple.
  function automatic logic [ENGINES-1:0] first_one(input logic [ENGINES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      first_one[e] = bits[e] && !seen;
      seen         = seen || bits[e];
    end
  endfunction

  always_comb begin
    logic [ENGINES-1:0] later;
    later       = row_valid & write_after;
    write_grant = |later ? first_one(later) : first_one(row_valid);
    row_ready   = write_grant;
  end

  // The chosen row is written a cycle later from registers, which keeps the
  // choice off the path into the block RAM. A frame is read only once it is
  // closed, many cycles after its last row was taken.
  logic         write_valid;
  logic [8:0]   write_addr;
  logic [127:0] write_data;

  logic [8:0]   grant_addr;
  logic [127:0] grant_data;

  always_comb begin
    grant_addr = '0;
    grant_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      grant_addr = grant_addr | (row_addr[e] & {9{write_grant[e]}});
      grant_data = grant_data | (row_data[e] & {128{write_grant[e]}});
    end
  end

  // a row is granted whenever one is offered
  always_ff @(posedge clk) begin
    write_valid <= |row_valid && !rst;
    write_addr  <= grant_addr;
    write_data  <= grant_data;
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      frame_rows[write_addr] <= write_data;
    read_data <= frame_rows[read_addr];
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_after <= '0;
    else if (|row_valid)
      for (int e = 0; e < ENGINES; e++)
        write_after[e] <= |(write_grant & ENGINES'((1 << e) - 1));
  end

  // BEAT QUEUE
  // A tag bit marks the last beat of a CTRL frame, so that the frame is
  // counted as sent only once it has left the core.
  logic         beat_push, beat_pop, beat_empty;
  logic [135:0] beat_in, beat_head;
  logic [$clog2(BEAT_DEPTH):0] beat_count, unused_beat_free;
  logic         unused_beat_ready, unused_beat_valid;

  hi_fifo #(.WIDTH(136), .DEPTH(BEAT_DEPTH), .AHEAD(1'b1), .STYLE("distributed")) beats (
    .clk, .rst, .clear(tx_abort),
    .in_valid(beat_push), .in_ready(unused_beat_ready), .in_data(beat_in),
    .out_valid(unused_beat_valid), .out_ready(beat_pop), .out_data(beat_head),
    .empty(beat_empty), .ram_count(beat_count), .ram_free(unused_beat_free)
  );

  assign out_valid    = !beat_empty;
  assign out_data     = beat_head[127:0];
  assign out_bytes    = beat_head[132:128];
  assign out_first    = beat_head[133];
  assign out_last     = beat_head[134];
  assign beat_pop     = out_valid && out_ready;
  // the CTRL frame's leaving is reported a cycle later, from registers
  always_ff @(posedge clk) begin
    if (rst)
      tx_ctrl_done <= 1'b0;
    else
      tx_ctrl_done <= beat_pop && beat_head[135] && beat_head[134] && !tx_abort;
    tx_ctrl_op <= beat_head[7:0];
  end

  // CREDIT FRAME
  logic [ENGINES-1:0] dirty;
  logic               repeat_due;
  logic [$clog2(CREDIT_REPEAT+1)-1:0] repeat_timer;
  logic               credit_req;
  logic [127:0]       credit_payload;
  logic [4:0]         credit_bytes;

  // entries of the open jobs, packed from byte 0
  always_comb begin
    logic [2:0] place [ENGINES];
    logic [2:0] count;
    count = '0;
    for (int e = 0; e < ENGINES; e++) begin
      place[e] = count;
      count    = count + 3'(credit_open[e]);
    end
    credit_payload = '0;
    for (int slot = 0; slot < ENGINES; slot++)
      for (int e = slot; e < ENGINES; e++)
        if (credit_open[e] && place[e] == 3'(slot))
          credit_payload[32*slot +: 32] = {credit_granted[e], 8'd0, credit_tag[e]};
    credit_bytes = {count, 2'b00};
    credit_req   = |(dirty & credit_open) || (repeat_due && |credit_open);
  end

  // FRAME CHOICE
  // A frame is chosen in B_IDLE and its header leaves in B_HEADER, a cycle
  // later, so the choice and the events of the header are both registered.
  typedef enum logic [2:0] {
    B_IDLE, B_HEADER, B_CTRL, B_STATUS, B_STATUS_TAIL, B_CREDIT, B_DATA
  } build_t;

  typedef enum logic [2:0] { K_CTRL, K_ACK, K_STATUS, K_CREDIT, K_DATA, K_DROP } kind_t;

  build_t      build;
  kind_t       kind;
  logic        ctrl_in_flight;
  logic [1:0]  data_turn;
  logic        data_pick;
  logic [1:0]  data_index;
  logic        can_start;
  logic        beat_room;
  logic        candidate, candidate_discard;
  logic [1:0]  candidate_index;
  logic        start_ctrl, start_ack, start_status, start_credit, start_data;
  logic        choose;
  logic [191:0] status_q;
  logic [7:0]  status_tag_q;
  logic [31:0] ctrl_q;
  logic [127:0] credit_q;
  logic [4:0]  credit_bytes_q;
  logic        nak_q;
  logic [1:0]  data_engine;
  logic [7:0]  data_tag;
  logic [9:0]  data_length;
  logic [5:0]  rows_total, rows_issued;
  logic [4:0]  tail_bytes;
  logic [8:0]  data_base;
  logic        read_pending, read_last;
  logic [4:0]  read_bytes;
  logic        orphan;
  logic [ENGINES-1:0] changed_q;

  always_comb begin
    data_pick  = 1'b0;
    data_index = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      logic [1:0] e;
      e = 2'((int'(data_turn) + k) % ENGINES);
      if (frame_valid[e]) begin
        data_pick  = 1'b1;
        data_index = e;
      end
    end
  end

  // The queue gains at most a beat a cycle, so last cycle's count, one
  // lower, stands in for this cycle's and keeps the queue's read pointer
  // off the frame choice.
  logic beat_space;
  always_ff @(posedge clk)
    beat_space <= !rst && beat_count <= ($bits(beat_count))'(BEAT_DEPTH - 3);

  assign can_start    = build == B_IDLE && tx_up && !tx_abort && !flush && beat_space;
  assign beat_room    = beat_count != ($bits(beat_count))'(BEAT_DEPTH);
  assign start_ctrl   = can_start && ctrl_req && !ctrl_in_flight;
  assign start_ack    = can_start && !start_ctrl && link_up && (ack_req || nak_req);
  assign start_status = can_start && !start_ctrl && !start_ack && link_up && !resync_wait &&
                        status_valid && !sweep_busy;
  assign start_credit = can_start && !start_ctrl && !start_ack && !start_status && link_up &&
                        !resync_wait && credit_req;
  assign start_data   = can_start && !start_ctrl && !start_ack && !start_status && !start_credit &&
                        link_up && !resync_wait && !sweep_busy && candidate && !candidate_discard &&
                        data_credit_ok;
  // any start above, or the drop of a discarded frame, written without the priorities
  assign choose       = can_start && ((ctrl_req && !ctrl_in_flight) ||
                                      (link_up && (ack_req || nak_req ||
                                                   (!resync_wait && (credit_req ||
                                                    (!sweep_busy && (status_valid ||
                                                     (candidate && (candidate_discard || data_credit_ok)))))))));

  // The engine for the next DATA frame is chosen a cycle ahead, and never in
  // the cycle after a frame was taken, when its engine's count is stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 1'b0;
    end else begin
      candidate         <= data_pick && !(|frame_take) && build != B_HEADER;
      candidate_index   <= data_index;
      candidate_discard <= frame_discard[data_index];
    end
  end

  // HEADER
  logic        header_go;
  logic        sequenced_kind;
  logic [3:0]  h_type;
  logic [7:0]  h_tag;
  logic [15:0] h_length;
  logic [63:0] header;
  logic [15:0] ack_field;

  assign header_go      = build == B_HEADER && kind != K_DROP && !tx_abort;
  assign sequenced_kind = kind == K_STATUS || kind == K_DATA;

  always_comb begin
    h_type   = FT_ACK;
    h_tag    = 8'd0;
    h_length = 16'd0;
    case (kind)
      K_CTRL: begin
        h_type   = FT_CTRL;
        h_length = 16'd4;
      end
      K_STATUS: begin
        h_type   = FT_STATUS;
        h_tag    = status_tag_q;
        h_length = 16'd24;
      end
      K_CREDIT: begin
        h_type   = FT_CREDIT;
        h_length = 16'(credit_bytes_q);
      end
      K_DATA: begin
        h_type   = FT_DATA;
        h_tag    = data_tag;
        h_length = 16'(data_length);
      end
      default: ;
    endcase
    header = {ack_field, h_length, sequenced_kind ? next_seq : 16'd0, h_tag, 2'b00, link_up,
              kind == K_ACK && nak_q, h_type};
  end

  // A nak asks for a replay from the expected number, which a RESYNC may
  // have moved past the acknowledge.
  assign ack_field = kind == K_ACK && nak_q ? expected : acknowledge;

  assign tx_header      = header_go;
  assign tx_sequenced   = header_go && sequenced_kind;
  assign tx_data        = header_go && kind == K_DATA;
  assign tx_ack_carried = header_go && link_up;
  assign tx_nak_carried = header_go && kind == K_ACK && nak_q;
  assign tx_ack_field   = ack_field;
  assign status_taken   = header_go && kind == K_STATUS;
  assign status_seq     = next_seq;
  assign frame_sent     = header_go && kind == K_DATA;
  assign frame_seq      = next_seq;

  always_comb begin
    frame_take = '0;
    frame_take[data_engine] = build == B_HEADER && !tx_abort && (kind == K_DATA || kind == K_DROP);
  end

  // BEAT BUILD
  assign read_addr = data_base + 9'(rows_issued);

  logic issue_read;
  assign issue_read = build == B_DATA && rows_issued != rows_total &&
                      beat_count + 4'(read_pending) < 4'(BEAT_DEPTH - 1);

  always_comb begin
    beat_push = 1'b0;
    beat_in   = '0;
    case (build)
      B_HEADER: begin
        beat_push = header_go;
        beat_in   = {1'b0, h_length == 16'd0, 1'b1, 5'd8, 64'd0, header};
      end
      B_CTRL: begin
        beat_push = beat_room;
        beat_in   = {1'b1, 1'b1, 1'b0, 5'd4, 96'd0, ctrl_q};
      end
      B_STATUS: begin
        beat_push = beat_room;
        beat_in   = {1'b0, 1'b0, 1'b0, 5'd16, status_q[127:0]};
      end
      B_STATUS_TAIL: begin
        beat_push = beat_room;
        beat_in   = {1'b0, 1'b1, 1'b0, 5'd8, 64'd0, status_q[191:128]};
      end
      B_CREDIT: begin
        beat_push = beat_room;
        beat_in   = {1'b0, 1'b1, 1'b0, credit_bytes_q, credit_q};
      end
      default: ;
    endcase
    if (read_pending) begin
      beat_push = 1'b1;
      beat_in   = {1'b0, read_last, 1'b0, read_bytes, read_data};
    end
  end

  // Every field a frame may need is copied in each idle cycle, so only the
  // kind waits on the choice.
  always_ff @(posedge clk) begin
    if (build == B_IDLE) begin
      ctrl_q         <= {ctrl_arg, ctrl_byte1, ctrl_op};
      nak_q          <= nak_req;
      status_q       <= status_data;
      status_tag_q   <= status_tag;
      credit_q       <= credit_payload;
      credit_bytes_q <= credit_bytes;
      data_engine    <= candidate_index;
      data_tag       <= frame_tag[candidate_index];
      data_length    <= frame_length[candidate_index];
      data_base      <= frame_base[candidate_index];
      rows_total     <= 6'((frame_length[candidate_index] + 10'd15) >> 4);
      tail_bytes     <= frame_length[candidate_index][3:0] == 4'd0 ? 5'd16 :
                        {1'b0, frame_length[candidate_index][3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build          <= B_IDLE;
      kind           <= K_ACK;
      ctrl_in_flight <= 1'b0;
      data_turn      <= '0;
      dirty          <= '0;
      repeat_due     <= 1'b0;
      repeat_timer   <= '0;
      read_pending   <= 1'b0;
      rows_issued    <= '0;
      frame_free     <= '0;
      orphan         <= 1'b0;
    end else begin
      frame_free   <= '0;
      read_pending <= issue_read;
      if (issue_read) begin
        rows_issued <= rows_issued + 1'b1;
        read_last   <= rows_issued + 1'b1 == rows_total;
        read_bytes  <= rows_issued + 1'b1 == rows_total ? tail_bytes : 5'd16;
      end

      // credit bookkeeping
      // The grants sent are those captured in the choice cycle, so a change
      // in that cycle or the next stays dirty.
      changed_q <= credit_changed;
      dirty     <= dirty | credit_changed;
      if (repeat_timer == ($bits(repeat_timer))'(CREDIT_REPEAT))
        repeat_due <= 1'b1;
      else
        repeat_timer <= repeat_timer + 1'b1;
      if (header_go && kind == K_CREDIT) begin
        dirty        <= credit_changed | changed_q;
        repeat_due   <= 1'b0;
        repeat_timer <= '0;
      end
      if (void_event)
        dirty <= '1;

      if (tx_ctrl_done)
        ctrl_in_flight <= 1'b0;

      case (build)
        B_IDLE: if (choose) begin
          build <= B_HEADER;
          if (start_ctrl) begin
            kind           <= K_CTRL;
            ctrl_in_flight <= 1'b1;
          end else if (start_ack) begin
            kind <= K_ACK;
          end else if (start_status) begin
            kind <= K_STATUS;
          end else if (start_credit) begin
            kind <= K_CREDIT;
          end else begin
            kind        <= start_data ? K_DATA : K_DROP;
            rows_issued <= '0;
            data_turn   <= candidate_index + 1'b1 == 2'(ENGINES) ? 2'd0 : candidate_index + 1'b1;
          end
        end
        B_HEADER: begin
          case (kind)
            K_CTRL:   build <= B_CTRL;
            K_STATUS: build <= B_STATUS;
            K_CREDIT: build <= B_CREDIT;
            K_DATA:   build <= B_DATA;
            default:  build <= B_IDLE;
          endcase
        end
        B_CTRL, B_CREDIT, B_STATUS_TAIL: if (beat_room) build <= B_IDLE;
        B_STATUS: if (beat_room) build <= B_STATUS_TAIL;
        B_DATA: if (read_pending && read_last) begin
          build                   <= B_IDLE;
          frame_free[data_engine] <= !orphan && !flush;
          orphan                  <= 1'b0;
        end
        default: build <= B_IDLE;
      endcase

      // the engine port that owned a frame in hand is reset by a flush
      if (flush) begin
        dirty <= '0;
        if (build == B_DATA)
          orphan <= 1'b1;
      end

      // a tx reset drops the frame being built
      if (tx_abort) begin
        build          <= B_IDLE;
        ctrl_in_flight <= 1'b0;
        read_pending   <= 1'b0;
        orphan         <= 1'b0;
        if (build == B_DATA)
          frame_free[data_engine] <= !orphan && !flush;
      end
    end
  end

endmodule
