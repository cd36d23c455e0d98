// History copier that expands literal and match tokens through a banked 32 KB window.
module history_copier
  import hi_pkg::*;
#(
  parameter int OUT_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stream_start,  // empties the window, only while idle
  input  logic                  flush,         // drops every token and byte in flight

  input  logic                  tok_valid,
  output logic                  tok_ready,
  input  logic [TOKEN_BITS-1:0] tok,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,      // lane ordered, see out_lane
  output logic [2:0]            out_lane,      // lane of the first byte
  output logic [3:0]            out_count,     // 0 to 8
  output logic                  out_end,       // END token, after the stream's last byte

  output logic                  error_valid,   // held until flush or stream_start
  output logic [7:0]            error_code,
  output logic                  idle,          // nothing in flight, and no token unless stopped by an error

  // CONTEXT SAVE
  input  logic                  save_start,    // only while idle
  output logic                  save_valid,
  input  logic                  save_ready,
  output logic [63:0]           save_data,     // the valid window, oldest byte first
  output logic [15:0]           fill           // valid window bytes
);

  localparam int WINDOW_BYTES = 32768;
  localparam int RING         = 40;    // distances below this never read RAM

  typedef enum logic [1:0] {CH_LIT, CH_NEAR, CH_FAR, CH_END} chunk_kind_t;

  // TOKEN REGISTER
  logic        token_valid;
  logic [1:0]  token_kind;
  logic [3:0]  token_count;
  logic [63:0] token_data;
  logic [15:0] token_distance;
  logic [8:0]  token_left;
  logic        token_first;

  logic [14:0] window_position;
  logic [5:0]  ring_position;           // stream position mod 40
  logic [15:0] window_fill;             // bytes of the stream so far, up to 32,768
  logic [$clog2(OUT_DEPTH+1)-1:0] chunks_pending;
  logic        room;
  logic        error;

  logic        distance_bad, issue, token_done;
  logic [3:0]  issue_count;

  assign distance_bad = token_kind == TK_MATCH && token_first &&
                        (token_distance == 16'd0 || token_distance > window_fill);

  always_comb begin
    case (token_kind)
      TK_LITS:  issue_count = (token_count > 4'd8) ? 4'd8 : token_count;
      TK_MATCH: issue_count = (token_left > 9'd8) ? 4'd8 : token_left[3:0];
      default:  issue_count = 4'd0;
    endcase
  end

  assign issue      = token_valid && room && !error && !flush && !distance_bad;
  assign token_done = issue && (token_kind != TK_MATCH || token_left <= 9'd8);
  assign tok_ready  = !rst && (flush || (!error && (!token_valid || token_done)));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      token_valid <= 1'b0;
    end else if (tok_valid && tok_ready) begin
      token_valid    <= 1'b1;
      token_kind     <= tok[1:0];
      token_count    <= tok[5:2];
      token_data     <= tok[69:6];
      token_left     <= tok[14:6];
      token_distance <= tok[37:22];
      token_first    <= 1'b1;
    end else if (token_done) begin
      token_valid <= 1'b0;
    end else if (issue) begin
      token_left  <= token_left - 9'd8;
      token_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || stream_start) begin
      error      <= 1'b0;
      error_code <= ERR_OK;
    end else if (token_valid && distance_bad && !error) begin
      error      <= 1'b1;
      error_code <= ERR_DIST_TOO_FAR;
    end
  end
  assign error_valid = error;

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      window_position <= '0;
      ring_position   <= '0;
      window_fill     <= '0;
    end else if (issue) begin
      window_position <= window_position + 15'(issue_count);
      ring_position   <= (ring_position + 6'(issue_count) >= 6'(RING)) ?
                         ring_position + 6'(issue_count) - 6'(RING) : ring_position + 6'(issue_count);
      window_fill     <= (window_fill + 16'(issue_count) > 16'(WINDOW_BYTES)) ?
                         16'(WINDOW_BYTES) : window_fill + 16'(issue_count);
    end
  end

  // ISSUE
  logic        c_valid;
  chunk_kind_t c_kind;
  logic [3:0]  c_count;
  logic [63:0] c_lits;
  logic [5:0]  c_distance;
  logic [14:0] c_position;
  logic [5:0]  c_ring;
  logic [14:0] c_source;

  always_ff @(posedge clk) begin
    if (rst || flush) c_valid <= 1'b0;
    else              c_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      case (token_kind)
        TK_LITS:  c_kind <= CH_LIT;
        TK_MATCH: c_kind <= (token_distance < 16'(RING)) ? CH_NEAR : CH_FAR;
        TK_END:   c_kind <= CH_END;
        default:  c_kind <= CH_LIT;
      endcase
      c_count    <= issue_count;
      c_lits     <= token_data;
      c_distance <= token_distance[5:0];
      c_position <= window_position;
      c_ring     <= ring_position;
      c_source   <= window_position - token_distance[14:0];
    end
  end

  // READ ADDRESS
  // Byte a of the window lives in bank a mod 8, row a / 8, so the eight
  // bytes from any source address sit in eight different banks. Every byte
  // of the pipeline is kept in the lane of its window address.
  logic [11:0] read_row [8];
  logic [7:0]  bank_data [8];
  logic        read_enable;
  logic        save_read;
  logic [14:0] save_address;
  logic [14:0] read_source;

  assign read_enable = c_valid && c_kind == CH_FAR || save_read;
  assign read_source = save_read ? save_address : c_source;

  always_comb
    for (int b = 0; b < 8; b++)
      read_row[b] = read_source[14:3] + ((3'(b) < read_source[2:0]) ? 12'd1 : 12'd0);

  // CROSSBAR SELECTS
  // Output lane L holds chunk byte i = L - p mod 8. A match byte i copies
  // source byte i mod d, so for d below 8 the source lanes repeat, which is
  // the replication. Near sources are gathered first: each ring lane k mod 8
  // gives the one entry that the chunk can need from it.
  function automatic logic [2:0] phase(input logic [5:0] distance, input logic [2:0] i);
    if (distance >= 6'd8) return i;
    for (int d = 1; d < 8; d++)
      for (int k = 0; k < 8; k++)
        if (distance == 6'(d) && i == 3'(k)) return 3'(k % d);
    return 3'd0;
  endfunction

  logic [2:0]      lane_select [8];
  logic [2:0]      gather_slot [8];
  logic [7:0]      lane_used;
  logic [RING-1:0] ring_write;
  logic [6:0]      ring_base;

  always_comb begin
    ring_base = 7'(c_ring) - 7'(c_distance);
    if (ring_base[6]) ring_base = ring_base + 7'(RING);

    for (int lane = 0; lane < 8; lane++) begin
      automatic logic [2:0] i        = 3'(lane) - c_position[2:0];
      automatic logic [2:0] offset   = 3'(lane) - c_source[2:0];
      automatic logic [6:0] source   = ring_base + 7'(offset);
      automatic logic [6:0] position = 7'(c_ring) + 7'(i);

      if (source >= 7'(RING)) source = source - 7'(RING);
      if (position >= 7'(RING)) position = position - 7'(RING);
      gather_slot[lane] = source[5:3];

      lane_used[lane] = {1'b0, i} < c_count;
      for (int slot = 0; slot < RING / 8; slot++)
        ring_write[8*slot + lane] = c_valid && lane_used[lane] && position[5:3] == 3'(slot);

      case (c_kind)
        CH_LIT:  lane_select[lane] = i;
        CH_NEAR: lane_select[lane] = c_source[2:0] + phase(c_distance, i);
        default: lane_select[lane] = c_source[2:0] + i;
      endcase
    end
  end

  logic        r_valid;
  chunk_kind_t r_kind;
  logic [3:0]  r_count;
  logic [63:0] r_lits;
  logic [2:0]  r_lane_select [8];
  logic [2:0]  r_gather_slot [8];
  logic [7:0]  r_used;
  logic [RING-1:0] r_ring_write;
  logic [14:0] r_position;

  always_ff @(posedge clk) begin
    if (rst || flush) r_valid <= 1'b0;
    else              r_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    r_kind        <= c_kind;
    r_count       <= c_count;
    r_lits        <= c_lits;
    r_lane_select <= lane_select;
    r_gather_slot <= gather_slot;
    r_used        <= lane_used;
    r_ring_write  <= ring_write;
    r_position    <= c_position;
  end

  // RAM DATA
  logic        m_valid;
  chunk_kind_t m_kind;
  logic [3:0]  m_count;
  logic [7:0]  m_other [8];
  logic [2:0]  m_lane_select [8];
  logic [2:0]  m_gather_slot [8];
  logic [7:0]  m_used;
  logic [RING-1:0] m_ring_write;
  logic [14:0] m_position;

  always_ff @(posedge clk) begin
    if (rst || flush) m_valid <= 1'b0;
    else              m_valid <= r_valid;
  end

  always_ff @(posedge clk) begin
    m_kind        <= r_kind;
    m_count       <= r_count;
    m_lane_select <= r_lane_select;
    m_gather_slot <= r_gather_slot;
    m_used        <= r_used;
    m_ring_write  <= r_valid ? r_ring_write : '0;
    m_position    <= r_position;
    for (int lane = 0; lane < 8; lane++)
      m_other[lane] <= (r_kind == CH_LIT) ? r_lits[8*lane +: 8] : bank_data[lane];
  end

  // RING MERGE
  // Ring entry k holds stream position k mod 40, so it is always in lane
  // k mod 8. A chunk reads the ring and writes its own bytes back in the same
  // cycle, because the next chunk may copy from it.
  logic [7:0] ring [RING];
  logic [7:0] gathered [8];
  logic [7:0] merged [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      gathered[lane] = ring[lane];
      for (int slot = 1; slot < RING / 8; slot++)
        if (m_gather_slot[lane] == 3'(slot)) gathered[lane] = ring[8*slot + lane];
      if (m_kind != CH_NEAR) gathered[lane] = m_other[lane];
    end
    for (int lane = 0; lane < 8; lane++)
      merged[lane] = gathered[m_lane_select[lane]];
  end

  always_ff @(posedge clk)
    for (int k = 0; k < RING; k++)
      if (m_ring_write[k]) ring[k] <= merged[k % 8];

  logic        w_valid;
  chunk_kind_t w_kind;
  logic [3:0]  w_count;
  logic [7:0]  w_data [8];
  logic [7:0]  w_used;
  logic [14:0] w_position;

  always_ff @(posedge clk) begin
    if (rst || flush) w_valid <= 1'b0;
    else              w_valid <= m_valid;
  end

  always_ff @(posedge clk) begin
    w_kind     <= m_kind;
    w_count    <= m_count;
    w_data     <= merged;
    w_used     <= m_used;
    w_position <= m_position;
  end

  // WINDOW WRITE
  logic        x_write [8];
  logic [11:0] x_row [8];
  logic [7:0]  x_byte [8];

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++) begin
      x_write[b] <= !rst && !flush && w_valid && w_used[b];
      x_row[b]   <= w_position[14:3] + ((3'(b) < w_position[2:0]) ? 12'd1 : 12'd0);
      x_byte[b]  <= w_data[b];
    end

  // WINDOW BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    hi_ram_sdp #(.WIDTH(8), .DEPTH(WINDOW_BYTES / 8), .STYLE("block")) bank (
      .clk,
      .write_enable  (x_write[b]),
      .write_address (x_row[b]),
      .write_data    (x_byte[b]),
      .read_enable   (read_enable),
      .read_address  (read_row[b]),
      .read_data     (bank_data[b])
    );
  end

  // OUTPUT FIFO
  logic [63:0] w_packed;
  logic        fifo_empty;
  logic        fifo_in_ready;
  logic        pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(OUT_DEPTH):0] fifo_free, fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int b = 0; b < 8; b++) w_packed[8*b +: 8] = w_data[b];

  hi_fifo #(.WIDTH(72), .DEPTH(OUT_DEPTH), .STYLE("distributed")) out_fifo (
    .clk,
    .rst,
    .clear     (flush),
    .in_valid  (w_valid),
    .in_ready  (fifo_in_ready),
    .in_data   ({w_kind == CH_END, w_count, w_position[2:0], w_packed}),
    .out_valid,
    .out_ready,
    .out_data  ({out_end, out_count, out_lane, out_data}),
    .ram_count (fifo_count),
    .ram_free  (fifo_free),
    .empty     (fifo_empty)
  );

  // Chunks are issued only while the FIFO has a word for every chunk in
  // flight, so the pipeline never stalls.
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      chunks_pending <= '0;
      room           <= 1'b1;
    end else begin
      chunks_pending <= chunks_pending + issue - pop;
      room           <= (chunks_pending + issue - pop) < ($bits(chunks_pending))'(OUT_DEPTH);
    end
  end

  assign idle = (!token_valid || error) && !c_valid && !r_valid && !m_valid && !w_valid && fifo_empty;

  // WINDOW SAVE
  // A save reads the window from its oldest valid byte, 8 bytes a beat, with
  // the copier idle. The beat's byte 0 sits in the bank of the start
  // address, and that lane stays the same for every beat of the save.
  logic [12:0] save_left;
  logic [2:0]  save_lane;
  logic        save_landing;
  logic [1:0]  save_in_flight;
  logic [2:0]  save_queued;
  logic [63:0] save_beat;
  logic        save_pop;
  logic [63:0] save_store [4];
  logic [1:0]  save_write, save_read_index;

  assign fill         = window_fill;
  assign save_read    = save_left != 13'd0 && 3'(save_queued) + 3'(save_in_flight) < 3'd4;
  assign save_valid   = save_queued != 3'd0;
  assign save_data    = save_store[save_read_index];
  assign save_pop     = save_valid && save_ready;

  always_comb
    for (int i = 0; i < 8; i++)
      save_beat[8*i +: 8] = bank_data[3'(save_lane + 3'(i))];

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      save_left      <= '0;
      save_landing   <= 1'b0;
      save_in_flight <= '0;
      save_queued    <= '0;
      save_write     <= '0;
      save_read_index <= '0;
    end else begin
      if (save_start) begin
        save_left    <= 13'((window_fill + 16'd7) >> 3);
        save_address <= window_position - window_fill[14:0];
        save_lane    <= window_position[2:0] - window_fill[2:0];
      end else if (save_read) begin
        save_left    <= save_left - 13'd1;
        save_address <= save_address + 15'd8;
      end
      save_landing   <= save_read;
      save_in_flight <= save_in_flight + 2'(save_read) - 2'(save_landing);
      save_queued    <= save_queued + 3'(save_landing) - 3'(save_pop);
      if (save_landing) save_write <= save_write + 2'd1;
      if (save_pop) save_read_index <= save_read_index + 2'd1;
    end
    if (save_landing) save_store[save_write] <= save_beat;
  end

`ifndef SYNTHESIS
  // STALE READ CHECKS
  // Stream positions are tracked alongside the pipeline. A RAM read must only
  // cover bytes whose write completed on an earlier edge.
  longint issue_stream, c_stream, r_stream, m_stream, w_stream, x_stream, committed;
  logic [3:0] x_count;
  logic       x_valid;

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      issue_stream <= 0;
      committed    <= 0;
    end else begin
      if (issue) issue_stream <= issue_stream + longint'(issue_count);
      if (x_valid) committed <= x_stream + longint'(x_count);
    end
    c_stream <= issue_stream;
    r_stream <= c_stream;
    m_stream <= r_stream;
    w_stream <= m_stream;
    x_stream <= w_stream;
    x_count  <= w_count;
    x_valid  <= w_valid && !flush && !rst;
  end

  always_ff @(posedge clk)
    if (!rst && c_valid && c_kind == CH_FAR && c_count != 0) begin
      automatic longint distance = longint'(15'(c_position - c_source));
      automatic longint first    = c_stream - (distance == 0 ? 32768 : distance);
      automatic longint last     = first + longint'(c_count) - 1;
      assert (first >= 0 && last < committed && first >= committed - 32768)
        else $error("copier read of stream bytes %0d..%0d with %0d committed", first, last, committed);
    end

  always_ff @(posedge clk)
    if (!rst && w_valid)
      assert (fifo_in_ready) else $error("copier output FIFO overrun");

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++)
      if (!rst && read_enable && x_write[b])
        assert (read_row[b] != x_row[b])
          else $error("copier bank %0d row %0h read while written", b, read_row[b]);
`endif

endmodule
