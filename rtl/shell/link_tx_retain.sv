// Outbound frame store in the core clock: keeps sequenced frames until released and replays them on request.
module link_tx_retain #(
  parameter int RING_BITS   = 9,     // 16-byte beats
  parameter int TABLE_BITS  = 6,     // frames
  parameter int MAX_BEATS   = 33,    // 8-byte header and 512-byte payload
  parameter int DATA_RESERVE_BEATS  = 32,
  parameter int DATA_RESERVE_FRAMES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,          // drops every frame held, and the beat arriving with it
  input  logic         txf_valid,
  output logic         txf_ready,      // from a flip-flop
  input  logic [127:0] txf_data,
  input  logic         txf_first,
  input  logic         txf_last,
  input  logic [4:0]   txf_bytes,
  input  logic         tx_replay_valid,
  input  logic [15:0]  tx_replay_seq,
  input  logic [15:0]  tx_release_seq,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [134:0] out_beat,        // last, first, bytes, data
  output logic         replay_started
);

  localparam int RING  = 1 << RING_BITS;
  localparam int TABLE = 1 << TABLE_BITS;

  typedef struct packed {
    logic [RING_BITS:0] start;
    logic [RING_BITS:0] stop;
    logic [15:0]        seq;
    logic               sequenced;
  } entry_t;

  function automatic logic seq_before(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) > 16'h7FFF;
  endfunction

  logic [134:0] ring [RING];
  entry_t       frames [TABLE];

  logic [RING_BITS:0]  beat_head, beat_tail;
  logic [TABLE_BITS:0] frame_head, frame_tail, frame_send, frame_new;

  // INPUT
  // txf_ready comes from a flip-flop: a beat that arrives while the ring cannot take it waits in a
  // holding register, and txf_ready stays low while the holding register is full.
  logic                input_busy;        // inside a frame
  logic                held_valid, source_valid, source_first, source_last, accept;
  logic [134:0]        held_beat, source_beat;
  logic [RING_BITS:0]  used_beats;
  logic [TABLE_BITS:0] used_frames;
  logic                room_data, room_other;
  logic [RING_BITS:0]  entry_start;
  logic [15:0]         entry_seq;
  logic                entry_sequenced;

  assign source_valid = held_valid || (txf_valid && txf_ready);
  assign source_beat  = held_valid ? held_beat : {txf_last, txf_first, txf_bytes, txf_data};
  assign source_first = source_beat[133];
  assign source_last  = source_beat[134];

  // DATA frames keep a reserve free, so a full retain ring never holds back a status, grant or
  // acknowledge. Room is worked out a cycle early with one beat and one frame of margin.
  assign used_beats  = beat_head - beat_tail;
  assign used_frames = frame_head - frame_tail;
  assign accept      = source_valid && (input_busy || (source_beat[3:0] == 4'd2 ? room_data : room_other));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room_data  <= 1'b0;
      room_other <= 1'b0;
      held_valid <= 1'b0;
      held_beat  <= '0;
      txf_ready  <= 1'b0;
    end else if (clear) begin
      room_data  <= 1'b0;
      room_other <= 1'b0;
      held_valid <= 1'b0;
      txf_ready  <= 1'b0;
    end else begin
      room_other <= used_beats <= (RING_BITS+1)'(RING - MAX_BEATS - 1)
                 && used_frames <= (TABLE_BITS+1)'(TABLE - 2);
      room_data  <= used_beats <= (RING_BITS+1)'(RING - MAX_BEATS - 1 - DATA_RESERVE_BEATS)
                 && used_frames <= (TABLE_BITS+1)'(TABLE - 2 - DATA_RESERVE_FRAMES);
      if (txf_valid && txf_ready && !accept) begin
        held_valid <= 1'b1;
        held_beat  <= {txf_last, txf_first, txf_bytes, txf_data};
      end else if (held_valid && accept) begin
        held_valid <= 1'b0;
      end
      txf_ready <= !(held_valid ? !accept : (txf_valid && txf_ready && !accept));
    end

  always_ff @(posedge clk)
    if (accept) ring[beat_head[RING_BITS-1:0]] <= source_beat;

  logic table_write;
  assign table_write = accept && source_last;

  always_ff @(posedge clk)
    if (table_write)
      frames[frame_head[TABLE_BITS-1:0]] <= '{
        start:     source_first ? beat_head : entry_start,
        stop:      beat_head + 1'b1,
        seq:       source_first ? source_beat[31:16] : entry_seq,
        sequenced: source_first ? (source_beat[3:0] == 4'd1 || source_beat[3:0] == 4'd2) : entry_sequenced
      };

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      input_busy      <= 1'b0;
      beat_head       <= '0;
      frame_head      <= '0;
      entry_start     <= '0;
      entry_seq       <= '0;
      entry_sequenced <= 1'b0;
    end else if (clear) begin
      input_busy <= 1'b0;
      beat_head  <= '0;
      frame_head <= '0;
    end else if (accept) begin
      beat_head <= beat_head + 1'b1;
      if (source_first) begin
        entry_start     <= beat_head;
        entry_seq       <= source_beat[31:16];
        entry_sequenced <= source_beat[3:0] == 4'd1 || source_beat[3:0] == 4'd2;
      end
      input_busy <= !source_last;
      if (source_last) frame_head <= frame_head + 1'b1;
    end

  // SENDER
  typedef enum logic [1:0] {S_IDLE, S_SEARCH, S_SEND} state_t;
  state_t              state;
  logic [TABLE_BITS:0] look;              // table entry read by the sender
  logic [TABLE_BITS:0] frame_send_search;
  entry_t              looked;
  logic [TABLE_BITS:0] looked_at;
  logic                looked_valid, fresh;
  logic                replay_pending;
  logic [15:0]         replay_seq;
  logic [RING_BITS:0]  read_address, read_stop;
  logic                read_replay, read_first, frame_is_old;

  // Table reads are registered, and a read is used only once it matches the index and no write came between.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      looked       <= '0;
      looked_at    <= '0;
      looked_valid <= 1'b0;
    end else begin
      looked       <= frames[look[TABLE_BITS-1:0]];
      looked_at    <= look;
      looked_valid <= !table_write && !clear;
    end

  assign fresh        = looked_valid && looked_at == look;
  assign frame_is_old = frame_send != frame_new;

  // Read pipeline: ring output register, then the output register.
  logic         stage_valid, stage_clear, out_take, stage_move, issue;
  logic [134:0] stage_beat;

  assign out_take   = !out_valid || out_ready;
  assign stage_move = stage_valid && out_take;
  assign issue      = (state == S_SEND) && (read_address != read_stop) && (!stage_valid || stage_move);

  always_ff @(posedge clk)
    if (issue) stage_beat <= ring[read_address[RING_BITS-1:0]];

  always_comb
    unique case (state)
      S_SEARCH: look = frame_send_search;
      default:  look = frame_send;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= S_IDLE;
      frame_send        <= '0;
      frame_new         <= '0;
      frame_send_search <= '0;
      replay_pending    <= 1'b0;
      replay_seq        <= '0;
      read_address      <= '0;
      read_stop         <= '0;
      read_replay       <= 1'b0;
      read_first        <= 1'b0;
      replay_started    <= 1'b0;
      stage_valid       <= 1'b0;
      stage_clear       <= 1'b0;
      out_valid         <= 1'b0;
      out_beat          <= '0;
    end else if (clear) begin
      state             <= S_IDLE;
      frame_send        <= '0;
      frame_new         <= '0;
      replay_pending    <= 1'b0;
      read_replay       <= 1'b0;
      read_first        <= 1'b0;
      replay_started    <= 1'b0;
      stage_valid       <= 1'b0;
      stage_clear       <= 1'b0;
      out_valid         <= 1'b0;
    end else begin
      replay_started <= 1'b0;

      if (tx_replay_valid) begin
        replay_pending <= 1'b1;
        replay_seq     <= tx_replay_seq;
      end

      unique case (state)
        // A replay request is served at the next frame boundary.
        S_IDLE: begin
          if (replay_pending || tx_replay_valid) begin
            frame_send_search <= frame_tail;
            state             <= S_SEARCH;
          end else if (frame_send != frame_head && fresh) begin
            if (frame_is_old && !looked.sequenced) begin
              frame_send <= frame_send + 1'b1;
            end else begin
              read_address <= looked.start;
              read_stop    <= looked.stop;
              read_replay  <= frame_is_old;
              read_first   <= 1'b1;
              state        <= S_SEND;
            end
          end
        end

        S_SEARCH: begin
          if (tx_replay_valid) begin
            frame_send_search <= frame_tail;
          end else if (frame_send_search == frame_new) begin
            replay_pending <= 1'b0;
            state          <= S_IDLE;
          end else if (!fresh) begin
            state <= S_SEARCH;
          end else if (looked.sequenced && !seq_before(looked.seq, replay_seq)) begin
            frame_send     <= frame_send_search;
            replay_pending <= 1'b0;
            replay_started <= 1'b1;
            state          <= S_IDLE;
          end else begin
            frame_send_search <= frame_send_search + 1'b1;
          end
        end

        S_SEND: begin
          if (issue) begin
            read_address <= read_address + 1'b1;
            if (read_address + 1'b1 == read_stop) begin
              frame_send <= frame_send + 1'b1;
              if (!frame_is_old) frame_new <= frame_new + 1'b1;
              state <= S_IDLE;
            end
          end
        end

        default: state <= S_IDLE;
      endcase

      if (issue) begin
        stage_clear <= read_replay && read_first;
        read_first  <= 1'b0;
      end
      stage_valid <= issue || (stage_valid && !stage_move);
      out_valid   <= stage_move || (out_valid && !out_ready);
      // A replayed header goes out with nak and ack_valid cleared, since both are stale.
      if (stage_move) out_beat <= stage_clear ? {stage_beat[134:6], 2'b00, stage_beat[3:0]} : stage_beat;
    end

  // RELEASE
  // Frames are freed in order once sent, unsequenced ones at once and sequenced ones when acknowledged.
  entry_t              oldest;
  logic [TABLE_BITS:0] oldest_at;
  logic                oldest_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      oldest       <= '0;
      oldest_at    <= '0;
      oldest_valid <= 1'b0;
    end else begin
      oldest       <= frames[frame_tail[TABLE_BITS-1:0]];
      oldest_at    <= frame_tail;
      oldest_valid <= !table_write && !clear;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_tail <= '0;
      beat_tail  <= '0;
    end else if (clear) begin
      frame_tail <= '0;
      beat_tail  <= '0;
    end else if (frame_tail != frame_send && state != S_SEARCH && oldest_valid && oldest_at == frame_tail
                 && (!oldest.sequenced || seq_before(oldest.seq, tx_release_seq))) begin
      frame_tail <= frame_tail + 1'b1;
      beat_tail  <= oldest.stop;
    end

  logic unused;
  assign unused = ^{look[TABLE_BITS], oldest.start};

endmodule
