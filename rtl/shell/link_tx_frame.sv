// Outbound word builder: link state, training patterns, byte gearing, CRC insertion and padding.
module link_tx_frame #(
  parameter int          LANES         = 12,
  parameter logic [15:0] TRAIN_PATTERN = 16'h155B,
  parameter logic [15:0] LOCK_PATTERN  = 16'h2B4D,
  parameter int          START_BEATS   = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               intake_rst,      // the crossing's read reset, tx reset included
  input  logic               rx_locked,       // own receiver, already synchronized
  input  logic               peer_training,
  input  logic               peer_ready,
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [134:0]       beat,            // last, first, bytes, data
  input  logic [5:0]         beat_level,
  output logic [4*LANES-1:0] data_word,
  output logic [3:0]         frame_word,
  output logic               sending,
  output logic               frame_started,
  output logic               underflow
);

  localparam int          WB         = LANES / 2;   // bytes per word
  localparam int          GRAIN      = (WB % 4 == 0) ? 4 : (WB % 2 == 0) ? 2 : 1;
  localparam int          POSITIONS  = 16 / GRAIN;  // offsets a word can start at

  if (WB != 3 && WB != 6) begin : unsupported
    $error("link_tx_frame supports 6 or 12 lanes");
  end

  // The data term is taken a stage early, so the loop holds only the state term.
  localparam logic [31:0][31:0] STATE_MASK = crc32_pkg::state_masks(8 * WB);
  localparam logic [31:0][63:0] DATA_MASK  = crc32_pkg::data_masks(8 * WB);

  // The CRC runs over whole words, so a frame whose data does not fill its last word is fed
  // with leading zero bytes, and the register starts from the all-ones value wound back over them.
  function automatic logic [WB-1:0][31:0] start_table();
    logic [WB-1:0][31:0] table_out;
    logic [31:0] value = 32'hFFFFFFFF;
    for (int lead = 0; lead < WB; lead++) begin
      table_out[lead] = value;
      for (int i = 0; i < 8; i++) value = {value[30:0] ^ (value[31] ? crc32_pkg::POLYNOMIAL[30:0] : 31'h0), value[31]};
    end
    return table_out;
  endfunction

  localparam logic [WB-1:0][31:0] CRC_START = start_table();

  function automatic logic [WB-1:0][31:0] start_terms();
    logic [WB-1:0][31:0] terms;
    for (int lead = 0; lead < WB; lead++) terms[lead] = crc32_pkg::advance(CRC_START[lead], '0, 8 * WB);
    return terms;
  endfunction

  localparam logic [WB-1:0][31:0] START_TERM = start_terms();

  // Byte counts modulo 3 or 6 come from the sum of the base-4 digits, in two register stages.
  function automatic logic [3:0] digit_sum(input logic [9:0] value);
    return 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[9:8]);
  endfunction

  function automatic logic [2:0] digits_mod(input logic [3:0] digits, input logic odd);
    logic [2:0] folded, mod3;
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    mod3   = (folded >= 3'd6) ? folded - 3'd6 : (folded >= 3'd3) ? folded - 3'd3 : folded;
    if (WB == 3) return mod3;
    return (mod3[0] == odd) ? mod3 : mod3 + 3'd3;
  endfunction

  // CRC bytes that do not fit behind the data go into whole tail words.
  function automatic logic [1:0] tails_for(input logic [3:0] last);
    logic [3:0] spill;
    spill = last + 4'd4;
    if (spill <= 4'(WB)) return 2'd0;
    return (spill - 4'(WB) <= 4'(WB)) ? 2'd1 : 2'd2;
  endfunction

  typedef enum logic [1:0] {M_TRAIN, M_LOCKED, M_FRAMES} mode_t;

  // LINK STATE
  mode_t      mode, mode_next;
  logic [1:0] phase;
  logic [3:0] lock_periods;             // whole locked-pattern periods sent since entering M_LOCKED
  logic       locked_sync, training_sync, ready_sync;

  cdc_sync #(.WIDTH(3)) peer_sync (.clk(clk), .rst(rst), .in({rx_locked, peer_training, peer_ready}),
                                   .out({locked_sync, training_sync, ready_sync}));

  // GEARBOX STATE
  logic               in_frame, first_word, corrupt, last_word;
  logic               next_last;            // the word after this one is the last
  logic [9:0]         remaining;            // data bytes left, this word included
  logic [3:0]         offset;
  logic [15:0][7:0]   current, following;
  logic               following_valid;
  logic [5:0]         loaded, frame_beats;
  logic [2:0]         lead;                 // zero bytes in front of the first CRC word
  logic [3:0]         last_bytes;           // data bytes in the last word
  logic [1:0]         tail_words;           // words after the last data word that carry CRC bytes
  logic [WB-1:0][POSITIONS-1:0] byte_select;   // one-hot offset per byte, zero for bytes that carry no data
  logic [WB-1:0]      lead_select;          // one-hot lead
  logic [1:0]         tails_left;
  logic [WB-1:0][7:0] previous;

  // HEAD OF THE CROSSING FIFO
  // Everything about the next frame is worked out from its header beat over three cycles, so a
  // start waits three cycles after a pop changes the head. These copies, the start and the refill
  // wish are reset with the crossing's read side, since a reset there takes the head away
  // between a copy and its use.
  logic [9:0] head_length;
  logic [9:0] next_data_bytes;
  logic [2:0] next_lead;
  logic [3:0] next_last_bytes;
  logic [5:0] next_beats, next_need;
  logic [3:0] data_digits;
  logic       data_odd;
  logic [2:0] next_mod;
  logic       next_first, head_first, head_enough;
  logic [1:0] since_pop;
  logic       popped;                 // a beat is taken this cycle
  logic       start;

  assign head_length = {beat[41:40], beat[39:32]};

  always_ff @(posedge clk or posedge intake_rst)
    if (intake_rst) begin
      next_data_bytes <= '0;
      next_beats      <= '0;
      next_need       <= '0;
      next_first      <= 1'b0;
      data_digits     <= '0;
      data_odd        <= 1'b0;
      head_first      <= 1'b0;
      head_enough     <= 1'b0;
      next_mod        <= '0;
      since_pop       <= '0;
    end else begin
      next_data_bytes <= head_length + 10'd8;
      next_beats      <= 6'((head_length + 10'd31) >> 4);    // the header beat and the payload beats
      next_need       <= (head_length >= 10'(16 * START_BEATS - 31)) ? 6'(START_BEATS) : 6'((head_length + 10'd31) >> 4);
      next_first      <= beat_valid && beat[133];

      data_digits     <= digit_sum(next_data_bytes);
      data_odd        <= next_data_bytes[0];
      head_first      <= next_first;
      head_enough     <= beat_level >= next_need;   // a cycle old, which is safe since no pop came since

      next_mod        <= digits_mod(data_digits, data_odd);
      since_pop       <= popped ? 2'd0 : (since_pop == 2'd3) ? since_pop : since_pop + 1'b1;
    end

  assign next_lead       = (next_mod == 3'd0) ? 3'd0 : 3'(WB) - next_mod;
  assign next_last_bytes = (next_mod == 3'd0) ? 4'(WB) : 4'(next_mod);

  // WORD EXTRACTION
  // Offsets start at 8 and step by the word size, so they are multiples of GRAIN. Each byte has its
  // own one-hot copy of the offset, cleared where the byte carries no data, which keeps the choice
  // a two-level AND-OR with eight loads on each select.
  logic [31:0][7:0]   window;
  logic [WB-1:0][7:0] word_bytes;
  logic               available, crosses, reaches;
  logic [3:0]         offset_step;

  always_comb begin
    window      = {following, current};
    offset_step = 4'(offset + 4'(WB));
    crosses     = 5'(offset) + 5'(WB) >= 5'd16;            // a full word ends in or past the second beat
    reaches     = last_word ? (5'(offset) + 5'(last_bytes) > 5'd16) : (5'(offset) + 5'(WB) > 5'd16);
    available   = (!reaches || following_valid) && !(crosses && !last_word && !following_valid);
    for (int j = 0; j < WB; j++) begin
      word_bytes[j] = '0;
      for (int p = 0; p < POSITIONS; p++) word_bytes[j] |= {8{byte_select[j][p]}} & window[GRAIN * p + j];
    end
  end

  // The second beat is refilled the cycle after it moves down, which is early enough because a
  // word never reaches into the second beat right after a move.
  logic shift_beats, refill, more_beats, wanting;
  assign shift_beats = in_frame && !last_word && crosses;
  assign refill      = wanting && beat_valid;
  assign popped      = start || refill;

  // beat_ready leaves beat_valid out, which the crossing ignores while it has no beat, so that
  // the crossing's enables are one gate from its own flip-flops and these two.
  assign beat_ready  = start || wanting;

  // POPS
  // A start and the wish for a refill are flip-flops, worked out from the next state, because
  // beat_ready enables every data register of the crossing's read side. The first frame after
  // entering M_FRAMES starts a cycle later than the mode allows.
  logic leaving;
  logic cut;                            // the crossing was reset under the frame in hand
  assign leaving = !in_frame && tails_left == 2'd0 && !start && !(locked_sync && !training_sync);

  always_ff @(posedge clk or posedge intake_rst)
    if (intake_rst) begin
      start   <= 1'b0;
      wanting <= 1'b0;
    end else begin
      start   <= mode == M_FRAMES && !leaving && head_first && head_enough && !popped && since_pop >= 2'd2
              && (start ? 1'b0 : in_frame ? (last_word && tail_words <= 2'd1) : (tails_left <= 2'd2));
      wanting <= refill ? 1'b0 : start ? (next_beats > 6'd1)
               : (in_frame && !last_word && more_beats && !cut && (shift_beats || !following_valid));
    end

  // A frame that the reset cut runs on without refills and leaves with a bad CRC. Refills would
  // take the first beats that arrive after the reset, whose frame could then never start.
  always_ff @(posedge clk or posedge intake_rst)
    if (intake_rst) cut <= 1'b1;
    else if (!in_frame) cut <= 1'b0;

  // Mode changes happen between frames, and between pattern periods. The locked pattern goes
  // out for at least eight periods, so the peer always has time to recognize it.
  always_comb begin
    mode_next = mode;
    if (!in_frame && tails_left == 2'd0 && !start)
      unique case (mode)
        M_TRAIN:  if (locked_sync && phase == 2'd3) mode_next = M_LOCKED;
        M_LOCKED: if (!locked_sync && phase == 2'd3) mode_next = M_TRAIN;
                  else if (ready_sync && !training_sync && phase == 2'd3 && lock_periods[3]) mode_next = M_FRAMES;
        M_FRAMES: if (!locked_sync && phase == 2'd3) mode_next = M_TRAIN;
                  else if (training_sync && phase == 2'd3) mode_next = M_LOCKED;
        default:  mode_next = M_TRAIN;
      endcase
  end

  // STAGE 1 OUTPUT
  typedef enum logic [1:0] {K_IDLE, K_PATTERN, K_DATA, K_TAIL} kind_t;
  kind_t              s1_kind;
  logic [WB-1:0][7:0] s1_bytes, s1_previous;
  logic [3:0]         s1_pattern;
  logic               s1_first, s1_last, s1_corrupt;
  logic [2:0]         s1_lead;
  logic [WB-1:0]      s1_lead_select;
  logic signed [4:0]  s1_crc_base;          // byte of this word that carries CRC byte 0
  logic [3:0]         pattern;

  assign pattern = (mode == M_LOCKED) ? LOCK_PATTERN[4*phase +: 4] : TRAIN_PATTERN[4*phase +: 4];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode            <= M_TRAIN;
      phase           <= '0;
      lock_periods    <= '0;
      in_frame        <= 1'b0;
      first_word      <= 1'b0;
      corrupt         <= 1'b0;
      last_word       <= 1'b0;
      next_last       <= 1'b0;
      remaining       <= '0;
      offset          <= '0;
      current         <= '0;
      following       <= '0;
      following_valid <= 1'b0;
      loaded          <= '0;
      frame_beats     <= '0;
      more_beats      <= 1'b0;
      lead            <= '0;
      last_bytes      <= '0;
      tail_words      <= '0;
      byte_select     <= '0;
      lead_select     <= '0;
      tails_left      <= '0;
      previous        <= '0;
      s1_kind         <= K_IDLE;
      s1_bytes        <= '0;
      s1_previous     <= '0;
      s1_pattern      <= '0;
      s1_first        <= 1'b0;
      s1_last         <= 1'b0;
      s1_corrupt      <= 1'b0;
      s1_lead         <= '0;
      s1_lead_select  <= '0;
      s1_crc_base     <= '0;
      frame_started   <= 1'b0;
      underflow       <= 1'b0;
    end else begin
      phase         <= phase + 1'b1;
      frame_started <= start;
      underflow     <= 1'b0;
      s1_kind       <= K_IDLE;
      s1_first      <= 1'b0;
      s1_last       <= 1'b0;
      s1_bytes      <= word_bytes;

      if (mode != M_LOCKED) lock_periods <= '0;
      else if (phase == 2'd3 && !lock_periods[3]) lock_periods <= lock_periods + 1'b1;
      mode <= mode_next;

      if (mode != M_FRAMES && !in_frame && tails_left == 2'd0) begin
        s1_kind    <= K_PATTERN;
        s1_pattern <= pattern;
        s1_bytes   <= {LANES{pattern}};
      end

      // Tail word with the rest of the CRC
      if (tails_left != 2'd0) begin
        s1_kind     <= K_TAIL;
        s1_crc_base <= s1_crc_base - 5'(WB);
        tails_left  <= tails_left - 1'b1;
      end

      // Frame start
      if (start) begin
        in_frame        <= 1'b1;
        first_word      <= 1'b1;
        corrupt         <= 1'b0;
        remaining       <= next_data_bytes;
        last_word       <= next_data_bytes <= 10'(WB);
        next_last       <= next_data_bytes <= 10'(2 * WB);
        // The header beat carries 8 bytes. It goes into the upper half, so the payload beats that
        // follow continue the window without a gap.
        offset          <= 4'd8;
        current         <= {beat[63:0], 64'h0};
        following_valid <= 1'b0;
        loaded          <= 6'd1;
        frame_beats     <= next_beats;
        more_beats      <= next_beats > 6'd1;
        lead            <= next_lead;
        last_bytes      <= next_last_bytes;
        tail_words      <= tails_for(next_last_bytes);
        byte_select     <= {WB{POSITIONS'(1) << (8 / GRAIN)}};
        lead_select     <= WB'(1) << next_lead;
      end

      // Data word
      if (in_frame) begin
        s1_kind      <= K_DATA;
        s1_previous  <= first_word ? '0 : previous;
        s1_first     <= first_word;
        s1_last      <= last_word;
        s1_lead      <= lead;
        s1_lead_select <= lead_select;
        first_word   <= 1'b0;
        previous     <= word_bytes;
        remaining    <= remaining - 10'(WB);
        last_word    <= next_last;
        next_last    <= remaining <= 10'(3 * WB);
        for (int j = 0; j < WB; j++)
          byte_select[j] <= (last_word || (next_last && 4'(j) >= last_bytes)) ? '0
                          : POSITIONS'({byte_select[j], byte_select[j]} >> (POSITIONS - WB / GRAIN));
        offset       <= offset_step;
        if (!available) begin
          corrupt   <= 1'b1;
          underflow <= 1'b1;
        end
        if (shift_beats) begin
          current         <= following;
          following_valid <= 1'b0;
        end
        if (last_word) begin
          in_frame    <= 1'b0;
          s1_corrupt  <= corrupt || !available || cut;
          s1_crc_base <= 5'(last_bytes);
          // CRC bytes that do not fit behind the data go into tail words.
          tails_left <= tail_words;
        end
      end

      if (refill) begin
        following       <= beat[127:0];
        following_valid <= 1'b1;
        loaded          <= loaded + 1'b1;
        more_beats      <= loaded + 6'd1 < frame_beats;
      end
    end

  // STAGE 1B: CRC WORD
  logic [2*WB-1:0][7:0] crc_window;
  logic [WB-1:0][7:0]   crc_bytes;

  // The CRC words lag the wire words by the lead bytes. They are built from registered words in
  // a stage of their own. The previous word is already zero in a frame's first word.
  always_comb begin
    crc_window = {s1_bytes, s1_previous};
    for (int j = 0; j < WB; j++) begin
      crc_bytes[j] = '0;
      for (int l = 0; l < WB; l++) crc_bytes[j] |= {8{s1_lead_select[l]}} & crc_window[j + WB - l];
    end
  end

  kind_t              sb_kind;
  logic [WB-1:0][7:0] sb_bytes, sb_crc_bytes;
  logic [3:0]         sb_pattern;
  logic               sb_first, sb_last, sb_corrupt;
  logic [2:0]         sb_lead;
  logic signed [4:0]  sb_crc_base;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sb_kind      <= K_IDLE;
      sb_bytes     <= '0;
      sb_crc_bytes <= '0;
      sb_pattern   <= '0;
      sb_first     <= 1'b0;
      sb_last      <= 1'b0;
      sb_corrupt   <= 1'b0;
      sb_lead      <= '0;
      sb_crc_base  <= '0;
    end else begin
      sb_kind      <= s1_kind;
      sb_bytes     <= s1_bytes;
      sb_crc_bytes <= crc_bytes;
      sb_pattern   <= s1_pattern;
      sb_first     <= s1_first;
      sb_last      <= s1_last;
      sb_corrupt   <= s1_corrupt;
      sb_lead      <= s1_lead;
      sb_crc_base  <= s1_crc_base;
    end

  // STAGE 1C: DATA TERM
  kind_t              sc_kind;
  logic [WB-1:0][7:0] sc_bytes;
  logic [31:0]        sc_term;
  logic [3:0]         sc_pattern;
  logic               sc_first, sc_last, sc_corrupt;
  logic [WB-1:0][3:0] sc_select;            // per byte, one-hot: CRC byte c

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sc_kind     <= K_IDLE;
      sc_bytes    <= '0;
      sc_term     <= '0;
      sc_pattern  <= '0;
      sc_first    <= 1'b0;
      sc_last     <= 1'b0;
      sc_corrupt  <= 1'b0;
      sc_select   <= '0;
    end else begin
      sc_kind     <= sb_kind;
      sc_bytes    <= sb_bytes;
      // A frame's first term carries the start value, so the loop only clears the register.
      for (int i = 0; i < 32; i++) sc_term[i] <= ^(sb_crc_bytes & DATA_MASK[i][8*WB-1:0]) ^ (sb_first && START_TERM[sb_lead][i]);
      sc_pattern  <= sb_pattern;
      sc_first    <= sb_first;
      sc_last     <= sb_last;
      sc_corrupt  <= sb_corrupt;
      for (int j = 0; j < WB; j++) begin
        sc_select[j] <= '0;
        if ((sb_kind == K_DATA && sb_last) || sb_kind == K_TAIL)
          for (int c = 0; c < 4; c++)
            if (sb_crc_base == 5'(j - c)) sc_select[j][c] <= 1'b1;
      end
    end

  // STAGE 2: CRC
  kind_t              s2_kind;
  logic [WB-1:0][7:0] s2_bytes;
  logic [3:0]         s2_pattern;
  logic               s2_first, s2_corrupt;
  logic [WB-1:0][3:0] s2_select;
  logic [31:0]        crc, crc_state;

  always_comb
    for (int i = 0; i < 32; i++) crc_state[i] = ^(crc & STATE_MASK[i]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_kind     <= K_IDLE;
      s2_bytes    <= '0;
      s2_pattern  <= '0;
      s2_first    <= 1'b0;
      s2_corrupt  <= 1'b0;
      s2_select   <= '0;
      crc         <= '0;
    end else begin
      s2_kind     <= sc_kind;
      s2_bytes    <= sc_bytes;
      s2_pattern  <= sc_pattern;
      s2_first    <= sc_first;
      s2_select   <= sc_select;
      if (sc_kind == K_DATA && sc_last) s2_corrupt <= sc_corrupt;
      if (sc_kind == K_DATA) crc <= (sc_first ? '0 : crc_state) ^ sc_term;
    end

  // STAGE 3: WIRE WORD
  logic [31:0]        crc_sent;
  logic [WB-1:0][7:0] wire_bytes;

  // A frame that ran dry is sent with a wrong CRC, so the peer drops it and asks for it again.
  assign crc_sent = ~crc ^ {31'h0, s2_corrupt};

  // Bytes that carry CRC are zero in the data path, and pattern words come with their bytes filled in.
  always_comb
    for (int j = 0; j < WB; j++) begin
      wire_bytes[j] = s2_bytes[j];
      for (int c = 0; c < 4; c++) wire_bytes[j] |= {8{s2_select[j][c]}} & crc_sent[8*c +: 8];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_word  <= '0;
      frame_word <= '0;
      sending    <= 1'b0;
    end else begin
      sending    <= mode == M_FRAMES;
      data_word  <= wire_bytes;
      frame_word <= (s2_kind == K_PATTERN) ? s2_pattern : (s2_kind == K_DATA && s2_first) ? 4'hF : 4'h0;
    end

  logic unused;
  assign unused = ^{beat[134], beat[132:128]};

endmodule
