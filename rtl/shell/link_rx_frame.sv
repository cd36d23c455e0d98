// Inbound frame delineation, CRC check, peer state and packing into 8-byte beats.
module link_rx_frame #(
  parameter int          LANES         = 6,
  parameter logic [15:0] TRAIN_PATTERN = 16'h155B,
  parameter logic [15:0] LOCK_PATTERN  = 16'h2B4D,
  parameter int          LOSS_RUN      = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               locked,
  input  logic [4*LANES-1:0] data_word,
  input  logic [3:0]         frame_word,
  output logic               beat_valid,
  output logic [69:0]        beat,            // last, first, bytes, data
  output logic               frame_commit,
  output logic               frame_discard,
  output logic               frame_good,      // one cycle per committed frame
  output logic               crc_error,       // one cycle per dropped frame
  output logic               framing_lost,
  output logic               peer_training,
  output logic               peer_ready
);

  localparam int          WB           = LANES / 2;     // bytes per word
  localparam int          HEADER_WORDS = 6 / WB;        // words up to the end of the length field

  if (WB != 3 && WB != 6) begin : unsupported
    $error("link_rx_frame supports 6 or 12 lanes");
  end

  // The CRC runs over whole words, zero padding included. A good frame leaves the register at the
  // CRC-32 residue advanced over its padding bytes.
  function automatic logic [WB-1:0][31:0] residue_table();
    logic [WB-1:0][31:0] table_out;
    logic [31:0] value = 32'hDEBB20E3;
    for (int pad = 0; pad < WB; pad++) begin
      table_out[pad] = value;
      value = crc32_pkg::advance(value, '0, 8);
    end
    return table_out;
  endfunction

  localparam logic [WB-1:0][31:0] RESIDUE = residue_table();

  // The data term is registered with the word, so the loop holds only the state term.
  localparam logic [31:0][31:0] STATE_MASK = crc32_pkg::state_masks(8 * WB);
  localparam logic [31:0][63:0] DATA_MASK  = crc32_pkg::data_masks(8 * WB);
  localparam logic [31:0]       START_TERM = crc32_pkg::advance(32'hFFFFFFFF, '0, 8 * WB);

  function automatic logic [15:0] rotate_words(input logic [15:0] pattern, input int words);
    return 16'((pattern >> (4 * words)) | (pattern << (16 - 4 * words)));
  endfunction

  // WORD CLASSES
  // Words pass a register stage first, which holds the lane compare and the frame-lane history,
  // so the classes are worked out from local flip-flops.
  logic [4*LANES-1:0] arriving;
  logic [3:0]         arriving_frame;
  logic               arriving_locked, arriving_equal;
  logic [15:0]        window;                  // frame lane, newest word in bits 15:12
  logic               lanes_equal, train_match, lock_match;
  logic [4*LANES-1:0] word;
  logic [31:0]        word_term, crc_state;
  logic               starts, idle, other, train_seen, lock_seen;

  always_comb begin
    lanes_equal = 1'b1;
    for (int l = 0; l < LANES; l++)
      if (data_word[4*l +: 4] != frame_word) lanes_equal = 1'b0;
    train_match = 1'b0;
    lock_match  = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (window == rotate_words(TRAIN_PATTERN, w)) train_match = arriving_equal;
      if (window == rotate_words(LOCK_PATTERN, w))  lock_match  = arriving_equal;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arriving        <= '0;
      arriving_frame  <= '0;
      arriving_locked <= 1'b0;
      arriving_equal  <= 1'b0;
      window          <= '0;
    end else begin
      arriving        <= data_word;
      arriving_frame  <= frame_word;
      arriving_locked <= locked;
      arriving_equal  <= lanes_equal;
      window          <= {frame_word, window[15:4]};
    end

  // The length field is judged as it arrives, in case this is the word that carries it.
  logic [9:0]    arriving_length;
  logic          length_bad, length_short, length_ends, length_zero;
  logic [WB-1:0] length_more;

  assign arriving_length = {arriving[8*(WB-1) +: 2], arriving[8*(WB-2) +: 8]};   // bytes 5 and 4 end the word

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      length_bad   <= 1'b0;
      length_short <= 1'b0;
      length_ends  <= 1'b0;
      length_zero  <= 1'b0;
      length_more  <= '0;
    end else begin
      length_bad   <= (arriving[8*(WB-1) + 2 +: 6] != 6'd0) || arriving_length > 10'd512;
      length_short <= arriving_length < 10'(WB - 2);
      length_ends  <= arriving_length <= 10'(WB - 2);
      length_zero  <= arriving_length == 10'd0;
      for (int k = 0; k < WB; k++) length_more[k] <= k < 2 || arriving_length > 10'(k - 2);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word       <= '0;
      word_term  <= '0;
      starts     <= 1'b0;
      idle       <= 1'b0;
      other      <= 1'b0;
      train_seen <= 1'b0;
      lock_seen  <= 1'b0;
    end else begin
      word       <= arriving;
      for (int i = 0; i < 32; i++) word_term[i] <= ^(arriving & DATA_MASK[i][8*WB-1:0]);
      starts     <= arriving_locked && arriving_frame == 4'hF;
      idle       <= arriving_locked && arriving_frame == 4'h0;
      other      <= arriving_locked && arriving_frame != 4'h0 && arriving_frame != 4'hF && !arriving_equal;
      train_seen <= arriving_locked && train_match;
      lock_seen  <= arriving_locked && lock_match;
    end

  // FRAME TRACKING
  // The byte counts and the flags for the next word are worked out one word ahead, so the packer
  // and the end test only see registers.
  logic        in_frame, header_done;
  logic [1:0]  header_word;
  logic [9:0]  data_left, total_left;    // bytes after the current word
  logic [3:0]  take_next;
  logic [WB-1:0] take_more;              // bit k: the next word takes more than k bytes
  logic        data_end_next, ends_next;
  logic [2:0]  pad_next;
  logic [31:0] crc;

  always_comb
    for (int i = 0; i < 32; i++) crc_state[i] = ^(crc & STATE_MASK[i]);

  logic        in_word, aborts;
  logic [3:0]  take;
  logic        data_end, ends_here;
  logic [2:0]  pad;
  logic [9:0]  length;
  logic        length_word;

  assign in_word     = starts || (in_frame && idle);
  assign aborts      = in_frame && !idle;
  assign length      = {word[8*(WB-1) +: 2], word[8*(WB-2) +: 8]};
  assign length_word = (HEADER_WORDS == 1) ? starts : (!starts && !header_done && header_word == 2'(HEADER_WORDS - 1));

  // A start word is all header, whatever the registers say about the previous frame.
  assign take      = starts ? 4'(WB) : take_next;
  assign data_end  = !starts && data_end_next;
  assign ends_here = !starts && ends_next;
  assign pad       = pad_next;

  // PACKER
  // Bytes are written into a ring of two beats at a write position. A frame starts on a beat
  // boundary, so every beat is half of the ring. A beat is sent the cycle after it is complete, and
  // at the end of the data the rest goes out as the last beat, a cycle after any complete one.
  logic [1:0][7:0][7:0] ring;
  logic [3:0]           write_at, start_at, write_from, write_end, data_sum;
  logic [15:0]          write_hot, start_hot, from_hot, end_hot;      // one-hot copies of the positions
  logic                 start_high;                                    // a start goes to the upper beat
  logic [WB-1:0]        going;
  logic [15:0][WB-1:0]  place;                                         // word byte k goes to ring byte p
  logic [15:0][7:0]     ring_next;
  logic                 completes;
  logic                 first_pending;
  logic                 send_valid, send_half, send_first, send_last;   // next beat
  logic [3:0]           send_bytes;
  logic                 spill_valid, spill_half;                       // last beat behind it
  logic [3:0]           spill_bytes;
  logic                 tail_busy;                                     // the frame's last beat is not yet out

  // A start goes to the first boundary at or after the write position, which leaves the previous
  // frame's beats alone until they have been sent.
  assign start_at   = (write_at[2:0] == 3'd0) ? write_at : {~write_at[3], 3'd0};
  assign write_from = starts ? start_at : write_at;
  assign write_end  = write_from + 4'(take);
  assign data_sum   = write_at + take_next;     // the end of a word that is not a start

  // The byte placement works on one-hot positions and a mask of the byte count, all registers.
  assign start_hot = {7'd0, start_high, 7'd0, !start_high};
  assign from_hot  = starts ? start_hot : write_hot;

  always_comb begin
    for (int k = 0; k < WB; k++) going[k] = starts || (in_frame && idle && take_more[k]);
    for (int p = 0; p < 16; p++) begin
      logic [7:0] placed;
      placed = '0;
      for (int k = 0; k < WB; k++) begin
        place[p][k] = going[k] && from_hot[(p - k + 16) % 16];
        placed     |= {8{place[p][k]}} & word[8*k +: 8];
      end
      ring_next[p] = (|place[p]) ? placed : ring[p / 8][p % 8];
    end

    completes = 1'b0;
    for (int j = 1; j <= WB; j++)
      if (take_more[j-1] && (write_hot[8-j] || write_hot[16-j])) completes = in_frame && idle && !starts;

    // A start word is always whole, so only the other words need the count.
    end_hot = '0;
    for (int t = 0; t <= WB; t++)
      if ((t == 0 || take_more[t-1]) && (t == WB || !take_more[t])) end_hot |= 16'({write_hot, write_hot} >> (16 - t));
    if (starts) end_hot = 16'({start_hot, start_hot} >> (16 - WB));
  end

  // Bytes above the count of the last beat are sent as zero.
  logic [7:0][7:0] send_bytes_out;

  always_comb
    for (int b = 0; b < 8; b++)
      send_bytes_out[b] = (4'(b) < send_bytes) ? ring[send_half][b] : 8'h00;

  // BEATS
  // A complete beat, and at the end of the data the rest as the last one. A last beat that spills
  // behind a complete one goes out next. A new beat never meets it, because the words after the end
  // of the data carry no data.
  logic data_ends;
  assign data_ends = in_frame && idle && data_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_pending <= 1'b0;
      send_valid    <= 1'b0;
      send_half     <= 1'b0;
      send_first    <= 1'b0;
      send_last     <= 1'b0;
      send_bytes    <= '0;
      spill_valid   <= 1'b0;
      spill_half    <= 1'b0;
      spill_bytes   <= '0;
      tail_busy     <= 1'b0;
      beat_valid    <= 1'b0;
      beat          <= '0;
    end else begin
      beat_valid <= send_valid;
      if (send_valid) beat <= {send_last, send_first, send_bytes, send_bytes_out};
      if (send_valid && send_last) tail_busy <= 1'b0;
      if (data_ends) tail_busy <= 1'b1;

      send_valid  <= completes || data_ends || spill_valid;
      send_half   <= (completes || data_ends) ? write_at[3] : spill_half;
      send_first  <= (completes || data_ends) && first_pending;
      send_last   <= !completes || (data_ends && data_sum[2:0] == 3'd0);
      send_bytes  <= completes ? 4'd8 : data_ends ? 4'(data_sum[2:0]) : spill_bytes;
      spill_valid <= completes && data_ends && data_sum[2:0] != 3'd0;
      spill_half  <= data_sum[3];
      spill_bytes <= 4'(data_sum[2:0]);
      if (starts) first_pending <= 1'b1;
      else if (completes || data_ends) first_pending <= 1'b0;
    end

  // CHECK AND STATE
  logic        check, verdict_pending, verdict_ok, discard_request, crc_ok;
  logic [31:0] check_residue;
  logic [3:0]  loss_count;
  logic [2:0]  train_run, lock_run;
  logic        last_going, settle, stray, error_event, good_event;

  // The CRC is compared in the cycle after the frame's last word. The verdict is applied once the
  // last beat is on its way, and at the latest two cycles before the next frame's first beat.
  assign last_going = !tail_busy || (send_valid && send_last);
  assign crc_ok     = crc == check_residue;
  assign settle     = verdict_pending && last_going;
  assign error_event = crc_error || stray;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame        <= 1'b0;
      header_done     <= 1'b0;
      header_word     <= '0;
      data_left       <= '0;
      total_left      <= '0;
      take_next       <= '0;
      take_more       <= '0;
      data_end_next   <= 1'b0;
      ends_next       <= 1'b0;
      pad_next        <= '0;
      crc             <= '0;
      ring            <= '0;
      write_at        <= '0;
      write_hot       <= 16'd1;
      start_high      <= 1'b0;
      discard_request <= 1'b0;
      check           <= 1'b0;

      stray           <= 1'b0;
      good_event      <= 1'b0;
      check_residue   <= '0;
      verdict_pending <= 1'b0;
      verdict_ok      <= 1'b0;
      frame_commit    <= 1'b0;
      frame_discard   <= 1'b0;
      frame_good      <= 1'b0;
      crc_error       <= 1'b0;
      framing_lost    <= 1'b0;
      peer_training   <= 1'b0;
      peer_ready      <= 1'b0;
      loss_count      <= '0;
      train_run       <= '0;
      lock_run        <= '0;
    end else begin
      check         <= 1'b0;
      frame_commit  <= 1'b0;
      frame_discard <= 1'b0;
      frame_good    <= 1'b0;
      framing_lost  <= 1'b0;

      // Peer state
      begin
        train_run      <= train_seen ? ((train_run == 3'd4) ? train_run : train_run + 1'b1) : '0;
        lock_run       <= lock_seen  ? ((lock_run  == 3'd4) ? lock_run  : lock_run  + 1'b1) : '0;
        if (train_seen && train_run == 3'd3) begin
          peer_training <= 1'b1;
          peer_ready    <= 1'b0;
        end
        if (lock_seen && lock_run == 3'd3) begin
          peer_training <= 1'b0;
          peer_ready    <= 1'b1;
        end
      end

      // Verdict, once the frame's last beat is on its way
      if (check) begin
        verdict_pending <= 1'b1;
        verdict_ok      <= crc_ok;
      end
      // A discard for a cut frame waits while a commit goes out, so it never takes the previous frame along.
      if (settle) begin
        verdict_pending <= 1'b0;
        frame_commit    <= verdict_ok;
        frame_discard   <= !verdict_ok;
        frame_good      <= verdict_ok;
        if (verdict_ok) begin
          peer_training <= 1'b0;
          peer_ready    <= 1'b1;
        end
      end else if (discard_request) begin
        frame_discard   <= 1'b1;
        discard_request <= 1'b0;
      end

      // Word of a frame
      if (in_word) begin
        in_frame <= 1'b1;
        crc      <= (starts ? START_TERM : crc_state) ^ word_term;
        ring      <= ring_next;
        write_at  <= write_end;
        write_hot <= end_hot;
        // The next boundary is the upper one when this word ends at 1 to 8.
        start_high <= starts ? !start_high : (4'(write_at + take_next) - 4'd1) < 4'd8;
        if (starts) begin
          header_done <= HEADER_WORDS == 1;
          header_word <= 2'd1;
        end else if (!header_done) begin
          header_word <= header_word + 1'b1;
          if (length_word) header_done <= 1'b1;
        end

        // Counts for the next word
        if (length_word) begin
          data_left     <= length + 10'd2;
          total_left    <= length + 10'd6;
          take_next     <= length_short ? 4'(length[2:0] + 3'd2) : 4'(WB);
          take_more     <= length_more;
          data_end_next <= length_ends;
          ends_next     <= WB == 6 && length_zero;
          pad_next      <= '0;
        end else if (starts || !header_done) begin
          take_next     <= 4'(WB);
          take_more     <= '1;
          data_end_next <= 1'b0;
          ends_next     <= 1'b0;
        end else begin
          data_left     <= (data_left > 10'(WB)) ? data_left - 10'(WB) : 10'd0;
          total_left    <= total_left - 10'(WB);
          take_next     <= (data_left >= 10'(2 * WB)) ? 4'(WB) : (data_left > 10'(WB)) ? 4'(data_left - 10'(WB)) : 4'd0;
          for (int k = 0; k < WB; k++) take_more[k] <= data_left > 10'(WB + k);
          data_end_next <= data_left > 10'(WB) && data_left <= 10'(2 * WB);
          ends_next     <= total_left <= 10'(2 * WB);
          pad_next      <= 3'(10'(2 * WB) - total_left);
        end

        if (ends_here) begin
          in_frame      <= 1'b0;
          check         <= 1'b1;
          check_residue <= RESIDUE[pad];
        end

        if (length_word && length_bad) begin
          in_frame        <= 1'b0;
          discard_request <= 1'b1;
        end
      end

      // A frame cut short is dropped, and a start word begins the next one at once.
      if (aborts) begin
        discard_request <= 1'b1;
        if (!starts) in_frame <= 1'b0;
      end

      // Dropped frames, and loss of framing
      crc_error   <= (check && !crc_ok) || aborts || (in_word && length_word && length_bad);
      stray       <= other && !in_frame;
      good_event  <= (settle && verdict_ok) || (train_seen && train_run == 3'd3) || (lock_seen && lock_run == 3'd3);
      if (good_event) begin
        loss_count <= '0;
      end else if (error_event) begin
        loss_count <= loss_count + 1'b1;
        if (loss_count == 4'(LOSS_RUN - 1)) framing_lost <= 1'b1;
      end
    end

endmodule
