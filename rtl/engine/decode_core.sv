// Deflate decoder that turns the compressed bit stream into literal and match tokens, one table lookup a cycle.
module decode_core
  import hi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stream_start,     // clears every stream state before the first byte
  input  logic [1:0]  wrapper,

  input  logic        in_valid,         // low while rst or flush is asserted
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_bytes,         // 1 to 8, from byte 0
  input  logic        input_final,      // the stream's last job has no input left

  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [TOKEN_BITS-1:0] tok,

  output logic        trailer_valid,
  output logic [63:0] trailer,
  output logic        done,
  output logic [4:0]  leftover_bytes,   // whole bytes after the last consumed bit, once done or failed
  output logic        starved,
  output logic        error_valid,
  output logic [7:0]  error_code,
  input  logic        flush,

  output logic        block_start,
  output logic        table_ready
);

  localparam int BUFFER_BYTES = 12;

  typedef enum logic [3:0] {
    S_IDLE, S_HEADER, S_CL_LENGTHS, S_CL_BUILD, S_CL_SYMBOLS, S_BUILD, S_DECODE,
    S_STORED_ALIGN, S_STORED_LENGTH, S_STORED_COPY, S_TRAILER, S_TRAILER_BYTES,
    S_DONE, S_ERROR
  } state_t;

  typedef enum logic [1:0] {P_LIT, P_DIST, P_LONG_LIT, P_LONG_DIST} phase_t;

  state_t      state;
  phase_t      phase;
  logic [1:0]  wrapper_q;
  logic        accepting;            // state is none of S_IDLE, S_DONE and S_ERROR, for in_ready
  logic        final_block;

  // BIT BUFFER
  // Bytes arrive at the top of a 12-byte buffer and leave from the bottom.
  // The buffer is only shifted by whole bytes, the bit offset selects the
  // aligned window, and win_q keeps the next 32 bits already aligned.
  logic [8*BUFFER_BYTES-1:0] buffer;
  logic [3:0]  buffer_count;
  logic [4:0]  count_is;             // one-hot buffer_count for 0 to 4, the merge select
  logic [3:0]  count_next;
  logic [2:0]  bit_offset;
  logic [31:0] win_q;

  logic        take;
  logic [63:0] beat;
  logic [95:0] merged;
  logic [3:0]  merged_count;
  logic [63:0] aligned;
  logic [6:0]  avail;
  logic [6:0]  avail_merged;
  logic        avail_3, avail_17, avail_32;

  always_comb begin
    for (int b = 0; b < 8; b++) beat[8*b +: 8] = (4'(b) < in_bytes) ? in_data[8*b +: 8] : 8'd0;
    merged = buffer;
    for (int j = 0; j < 5; j++) if (take && count_is[j]) merged = merged | (96'(beat) << (8 * j));
    merged_count = buffer_count + (take ? in_bytes : 4'd0);
    aligned = 64'(merged >> bit_offset);
    avail = {buffer_count, 3'b000} - 7'(bit_offset);
    avail_merged = {merged_count, 3'b000} - 7'(bit_offset);

    // The fixed thresholds of the header, code length and byte steps are
    // decoded from the count and offset, to keep the subtraction and a
    // second carry chain off the window shift. They rely on an empty buffer
    // having no bit offset, which holds since no step takes more than avail.
    avail_3 = buffer_count > 4'd1 || (buffer_count == 4'd1 && bit_offset <= 3'd5);
    avail_17 = buffer_count >= 4'd3;
    avail_32 = buffer_count > 4'd4 || (buffer_count == 4'd4 && bit_offset == 3'd0);
  end

  // The sender keeps in_valid low in a reset or flush cycle, so in_ready
  // leaves both out and depends on this unit's own registers only.
  assign in_ready = count_is != 0 && accepting;
  assign take = in_valid && in_ready;

  // TABLE LOOKUP
  // The source of this cycle's entry is registered one-hot. The EBRs read
  // every cycle, and a lookup that waits takes its entry from held_entry,
  // which keeps the late hold away from the EBR clock enables.
  logic [35:0] lit_entry, dist_entry, long_entry;
  logic [2:0]  use_table;            // lit/len, distance, long
  logic        use_held;
  logic [35:0] held_entry;
  logic [35:0] table_entry;
  logic [2:0]  entry_kind;
  logic [12:0] sub_saved;            // width and base of the SUB that led to the long table
  logic [8:0]  sub_base;
  logic [3:0]  sub_width;
  logic [5:0]  sub_bits;
  logic [8:0]  long_addr;

  always_comb begin
    table_entry = ({36{use_table[0]}} & lit_entry) | ({36{use_table[1]}} & dist_entry) |
                  ({36{use_table[2]}} & long_entry) | ({36{use_held}} & held_entry);
    entry_kind = table_entry[7:5];
  end

  // A SUB sends the next lookup to the long table in the same cycle, so the
  // base is added to the window bits straight from the entry. The bits come
  // from the merged window, as the root address does, so the entry read
  // matches win_q in the next cycle even when bytes arrive meanwhile.
  always_comb begin
    if (phase == P_LONG_LIT || phase == P_LONG_DIST) begin
      sub_base = sub_saved[8:0];
      sub_width = sub_saved[12:9];
    end else begin
      sub_base = table_entry[16:8];
      sub_width = table_entry[21:18];
    end
    sub_bits = aligned[14:9];
    sub_bits = sub_bits & 6'((7'd1 << sub_width) - 7'd1);
    long_addr = sub_base + 9'(sub_bits);
  end

  // TOKEN FIFO ROOM
  // A pop in this cycle does not make room, which keeps the copier's ready
  // off the commit. The model's rule counts the queue at the start of the
  // push cycle, so a full FIFO lets a token in one cycle later than it.
  logic [4:0]  fifo_count;
  logic        stage_token;
  logic        pop;
  logic        room;

  assign pop = tok_valid && tok_ready;
  assign room = 6'(fifo_count) + 6'(stage_token) <= 6'd15;

  // SHIFT
  // The shift always follows the entry, and the commit, which compares the
  // entry's total with the bits that were valid when its address was formed,
  // only picks between the shifted and the held register values. After a
  // byte arrives during a wait, one cycle re-reads the same position.
  logic [6:0]  addr_bits;            // valid bits behind this cycle's entry
  logic        relookup;
  logic        hold;
  logic        table_commit;
  logic        code_error;           // an ERR entry waits a cycle for the distance check of a match
  logic [7:0]  code_error_code;
  logic [4:0]  aux_shift;
  logic [6:0]  aux_consume;          // bulk read of the code length code lengths
  logic        byte_mode;
  logic [3:0]  byte_count;
  logic [4:0]  window_shift;
  logic [95:0] byte_dropped;
  logic [8:0]  address_next;
  logic [6:0]  consume;
  logic [3:0]  carry_sum;
  logic [95:0] dropped;
  logic [3:0]  drop;

  // A SUB consumes nothing but depends on the whole root index, so on a short
  // window it waits for the root bits. Each source tests its own entry and
  // the one-hot select comes last, to keep the select off the fit path.
  logic        fits_sub;
  logic        fits_lit;
  logic [3:0]  source_fit;
  logic        table_fit;

  function automatic logic entry_fits(input logic [7:0] entry, input logic [6:0] bits, input logic sub_fit,
                                      input logic lit_fit);
    if (entry[7:5] == EK_SUB) return sub_fit;
    return 7'(entry[4:0]) <= bits && (entry[7:5] != EK_LIT || lit_fit);
  endfunction

  // The literals packed into a LIT entry depend on every index bit, so until
  // the stream's input has ended a LIT waits for the whole index. A job cut
  // then never changes the packing. Distance entries share the kind code of
  // LIT, and a long-table entry is wider than the index anyway.
  always_comb begin
    fits_sub = addr_bits >= 7'd9;
    fits_lit = addr_bits >= 7'd9 || input_final || phase == P_DIST || phase == P_LONG_DIST;
    source_fit[0] = use_table[0] && entry_fits(lit_entry[7:0], addr_bits, fits_sub, fits_lit);
    source_fit[1] = use_table[1] && entry_fits(dist_entry[7:0], addr_bits, fits_sub, 1'b1);
    source_fit[2] = use_table[2] && entry_fits(long_entry[7:0], addr_bits, fits_sub, 1'b1);
    source_fit[3] = use_held && entry_fits(held_entry[7:0], addr_bits, fits_sub, fits_lit);
    table_fit = source_fit != 0;
  end
  assign table_commit = state == S_DECODE && !relookup && room && table_fit && !code_error;
  assign hold = state == S_DECODE && !relookup && !table_commit;

  // The shift is one multiplexer of the three table outputs and the auxiliary
  // shift, with a select from registers only.
  logic [1:0]  shift_source;
  logic [31:0] window_shifted;

  always_comb begin
    shift_source = 2'd3;
    if (state == S_DECODE && !relookup && !use_held)
      case (use_table)
        3'b001: shift_source = 2'd0;
        3'b010: shift_source = 2'd1;
        default: shift_source = 2'd2;
      endcase
    case (shift_source)
      2'd0: window_shift = lit_entry[4:0];
      2'd1: window_shift = dist_entry[4:0];
      2'd2: window_shift = long_entry[4:0];
      default: window_shift = aux_shift;
    endcase
  end

  decode_shift #(.WIDTH(32)) window_shifter (.data(aligned[62:0]), .shift(window_shift), .result(window_shifted));
  decode_shift #(.WIDTH(9)) address_shifter (.data(aligned[39:0]), .shift(window_shift), .result(address_next));

  // Whole bytes of the consumed bits leave first, then the carry of the bit
  // offset. Byte mode drops its bytes through a multiplexer of its own, so
  // the stored byte count stays off the bit path.
  always_comb begin
    byte_dropped = merged >> {byte_count, 3'b000};
    consume = 7'(window_shift) | aux_consume;   // the held values are picked later
    carry_sum = 4'(bit_offset) + 4'(consume[2:0]);
    dropped = merged >> {consume[6:3], 3'b000};
    drop = consume[6:3] + 4'(carry_sum[3]);
    if (hold) count_next = merged_count;
    else if (byte_mode) count_next = merged_count - byte_count;
    else count_next = merged_count - drop;
  end

  // CODE LENGTH CODE
  localparam logic [18:0][4:0] CL_ORDER = {
    5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5,
    5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16};

  logic [18:0][2:0] cl_length;
  logic [18:0][6:0] cl_code;          // MSB-aligned to 7 bits
  logic [10:0]      cl_running;       // Kraft sum in 1/128
  logic             cl_empty;
  logic [3:0]       cl_step;
  logic [4:0]       cl_read;          // lengths read one at a time
  logic [8:0]       litlen_codes;
  logic [5:0]       dist_codes;
  logic [4:0]       cl_codes;
  logic [6:0]       cl_lengths_bits;  // 3 x (HCLEN + 4)
  logic [3:0]       cl_bulk_bytes;    // bytes that hold them after the header
  logic [8:0]       have;
  logic [3:0]       last_length;

  // CL SYMBOL MATCH
  // Exactly one pattern of a complete code matches, so the fields are ORed
  // rather than priority-encoded. A symbol commits at once when the window
  // holds 14 bits, otherwise a cycle after it was seen to fit.
  logic [18:0][3:0] cl_total;         // code and extra bits of each symbol
  logic [18:0][6:0] cl_mask;          // low cl_length bits set
  logic [18:0] cl_match;
  logic [4:0]  cl_symbol;
  logic [3:0]  cl_need;
  logic        cl_fast;
  logic        cl_fit_q;
  logic        cl_go;
  logic [2:0][6:0] repeat_extra;
  logic [2:0][7:0] repeat_counts;
  logic        repeat_fills, repeat_over;
  logic [7:0]  repeat_count;
  logic [3:0]  repeat_value;
  logic [8:0]  remaining;
  logic        header_full;
  logic        repeat_bad;

  function automatic logic [3:0] cl_extra(input int symbol);
    if (symbol == 16) return 4'd2;
    if (symbol == 17) return 4'd3;
    if (symbol == 18) return 4'd7;
    return 4'd0;
  endfunction

  always_comb begin
    cl_symbol = '0;
    cl_need = '0;
    for (int s = 0; s < 19; s++) begin
      logic [6:0] stream_code;
      for (int i = 0; i < 7; i++) stream_code[i] = cl_code[s][6 - i];
      cl_match[s] = cl_mask[s] != 0 && ((win_q[6:0] ^ stream_code) & cl_mask[s]) == 0;
      cl_symbol = cl_symbol | ({5{cl_match[s]}} & 5'(s));
      cl_need = cl_need | ({4{cl_match[s]}} & cl_total[s]);
    end
    if (cl_empty) begin
      cl_symbol = '0;
      cl_need = 4'd1;
    end
    cl_fast = buffer_count > 4'd2 || (buffer_count == 4'd2 && bit_offset <= 3'd2);
    cl_go = state == S_CL_SYMBOLS && !header_full && !repeat_bad && (cl_fast || cl_fit_q);
    // The three repeat symbols have known code lengths, so their counts and
    // checks are worked out from the window at once and the match only selects.
    for (int r = 0; r < 3; r++) begin
      logic [6:0] field;
      field = 7'(win_q[13:0] >> cl_length[16 + r]);
      repeat_extra[r] = (r == 0) ? 7'(field[1:0]) : (r == 1) ? 7'(field[2:0]) : field;
      repeat_counts[r] = ((r == 2) ? 8'd11 : 8'd3) + 8'(repeat_extra[r]);
    end
    repeat_value = cl_symbol[3:0];
    repeat_count = 8'd1;
    if (cl_match[16] && !cl_empty) begin
      repeat_value = last_length;
      repeat_count = repeat_counts[0];
    end
    if (cl_match[17] && !cl_empty) begin
      repeat_value = 4'd0;
      repeat_count = repeat_counts[1];
    end
    if (cl_match[18] && !cl_empty) begin
      repeat_value = 4'd0;
      repeat_count = repeat_counts[2];
    end
    repeat_fills = (cl_match[16] || cl_match[17] || cl_match[18]) && !cl_empty ?
                   (cl_match[16] && 9'(repeat_counts[0]) == remaining) ||
                   (cl_match[17] && 9'(repeat_counts[1]) == remaining) ||
                   (cl_match[18] && 9'(repeat_counts[2]) == remaining) :
                   remaining == 9'd1;
    repeat_over = !cl_empty && ((cl_match[16] && (have == 0 || 9'(repeat_counts[0]) > remaining)) ||
                                (cl_match[17] && 9'(repeat_counts[1]) > remaining) ||
                                (cl_match[18] && 9'(repeat_counts[2]) > remaining));
  end

  // CL TABLE BUILD STEP
  // Each build step handles one code length. A symbol's rank among those of
  // that length is the count in the groups of four before it plus a short
  // popcount inside its group. The group sums are paired to keep them two
  // adders deep, and their total is the count of the length.
  logic [19:0] cl_of_length;          // bit 19 is never set
  logic [18:0][4:0] cl_rank;
  logic [4:0][2:0] cl_group_count;
  logic [4:0][4:0] cl_group_base;
  logic [4:0]  cl_length_count;
  logic [18:0] cl_is_longest;
  logic [4:0]  cl_longest_count;      // codes of 7 bits, for the final Kraft check
  logic [2:0]  cl_build_length;

  always_comb begin
    cl_build_length = cl_step[2:0];
    for (int s = 0; s < 19; s++) cl_of_length[s] = cl_length[s] == cl_build_length;
    cl_of_length[19] = 1'b0;
    for (int s = 0; s < 19; s++) cl_is_longest[s] = cl_length[s] == 3'd7;
    for (int g = 0; g < 5; g++) cl_group_count[g] = 3'($countones(cl_of_length[4 * g +: 4]));
    cl_group_base[0] = '0;
    cl_group_base[1] = 5'(cl_group_count[0]);
    cl_group_base[2] = 5'(cl_group_count[0]) + 5'(cl_group_count[1]);
    cl_group_base[3] = cl_group_base[2] + 5'(cl_group_count[2]);
    cl_group_base[4] = cl_group_base[2] + (5'(cl_group_count[2]) + 5'(cl_group_count[3]));
    for (int s = 0; s < 19; s++)
      cl_rank[s] = cl_group_base[s / 4] + 5'($countones(cl_of_length[4 * (s / 4) +: 4] & 4'((5'd1 << (s % 4)) - 5'd1)));
    cl_length_count = cl_group_base[4] + 5'(cl_group_count[4]);
  end

  // TABLE BUILDER
  logic        header_start;
  logic        run_valid;
  logic [3:0]  run_value;
  logic [7:0]  run_count;
  logic [8:0]  run_position;
  logic        build_dynamic;
  logic        build_fixed;
  logic        builder_ready;
  logic        set_error;
  logic [7:0]  set_error_code;
  logic        fixed_cached;
  logic        select_fixed;

  table_builder builder (
    .clk,
    .rst,
    .header_start,
    .litlen_codes,
    .dist_codes,
    .run_valid,
    .run_value,
    .run_count,
    .run_position,
    .build_dynamic,
    .build_fixed,
    .select_fixed,
    .abort          (stream_start || flush),
    .ready          (builder_ready),
    .set_error,
    .set_error_code,
    .fixed_cached,
    .lit_addr       (address_next),
    .dist_addr      (address_next),
    .long_addr,
    .lit_entry,
    .dist_entry,
    .long_entry
  );

  // AUXILIARY STEPS
  logic        stored_ok;
  logic [15:0] stored_left;
  logic [3:0]  stored_bytes;
  logic [1:0]  trailer_parts;
  logic [1:0]  trailer_part;
  logic        header_ok;
  logic        header_bad;           // reserved block type or too many symbols
  logic [4:0]  header_need;

  assign trailer_parts = (wrapper_q == WRAP_GZIP) ? 2'd2 : (wrapper_q == WRAP_ZLIB) ? 2'd1 : 2'd0;
  assign header_need = (win_q[2:1] == 2'd2) ? 5'd17 : 5'd3;
  assign header_ok = (win_q[2:1] == 2'd2) ? avail_17 : avail_3;
  assign select_fixed = state == S_HEADER && header_ok && win_q[2:1] == 2'd1 && fixed_cached;
  assign header_bad = win_q[2:1] == 2'd3 ||
                      (win_q[2:1] == 2'd2 && (win_q[7:3] > 5'd29 || win_q[12:8] > 5'd29));
  assign stored_ok = win_q[15:0] == ~win_q[31:16];

  logic stored_short;                // fewer than 8 bytes left

  always_comb begin
    stored_bytes = merged_count;
    if (stored_bytes > 4'd8) stored_bytes = 4'd8;
    if (stored_short && stored_bytes > {1'b0, stored_left[2:0]}) stored_bytes = {1'b0, stored_left[2:0]};
    if (!room) stored_bytes = 4'd0;
  end

  logic [2:0] align_bits;
  assign align_bits = 3'd0 - bit_offset;

  always_comb begin
    aux_shift = '0;
    aux_consume = '0;
    byte_mode = 1'b0;
    byte_count = '0;
    case (state)
      S_DECODE:
        if (use_held && !relookup) aux_shift = held_entry[4:0];
      S_HEADER:
        if (header_ok) begin
          aux_shift = header_need;
        end
      S_CL_LENGTHS:
        if (cl_read == 0 && buffer_count >= cl_bulk_bytes) begin
          aux_consume = cl_lengths_bits;
        end else if (avail_3) begin
          aux_shift = 5'd3;
        end
      S_CL_SYMBOLS:
        if (cl_go) begin
          aux_shift = 5'(cl_need);
        end
      S_STORED_ALIGN, S_TRAILER: begin
        aux_shift = 5'(align_bits);
      end
      S_STORED_LENGTH: begin
        byte_mode = 1'b1;
        if (avail_32) byte_count = 4'd4;
      end
      S_STORED_COPY: begin
        byte_mode = 1'b1;
        byte_count = stored_bytes;
      end
      S_TRAILER_BYTES: begin
        byte_mode = 1'b1;
        if (avail_32) byte_count = 4'd4;
      end
      default: ;
    endcase
  end

  // STAGE 2: TOKEN FROM ENTRY
  logic        stage_valid;
  logic        stage_direct;
  logic [TOKEN_BITS-1:0] stage_direct_token;
  logic [33:5] stage_entry;
  logic [31:0] stage_window;
  logic        stage_distance;
  logic [8:0]  match_length;

  logic [2:0]  stage_kind;
  logic [4:0]  extra_offset;
  logic [3:0]  extra_bits;
  logic [12:0] extra_value;
  logic [4:0]  pair_dsym;
  logic [15:0] distance;
  logic [8:0]  length;
  logic [TOKEN_BITS-1:0] stage_token_value;

  function automatic logic [3:0] distance_extra(input logic [4:0] dsym);
    if (dsym < 5'd4) return 4'd0;
    return 4'((dsym - 5'd2) >> 1);
  endfunction

  function automatic logic [15:0] distance_base(input logic [4:0] dsym);
    if (dsym < 5'd4) return 16'(dsym) + 16'd1;
    return ((16'd2 + 16'(dsym[0])) << distance_extra(dsym)) + 16'd1;
  endfunction

  always_comb begin
    stage_kind = stage_entry[7:5];
    pair_dsym = stage_entry[21:17];
    if (stage_distance) begin
      extra_offset = 5'(stage_entry[15:12]);
      extra_bits = stage_entry[11:8];
    end else if (stage_kind == EK_PAIR) begin
      extra_offset = stage_entry[26:22];
      extra_bits = distance_extra(pair_dsym);
    end else begin
      extra_offset = stage_entry[25:21];
      extra_bits = stage_entry[20:17];
    end
    extra_value = 13'(stage_window >> extra_offset) & 13'((14'd1 << extra_bits) - 14'd1);
    length = stage_entry[16:8] + 9'(extra_value);
    if (stage_distance) distance = 16'(stage_entry[30:16]) + 16'd1 + 16'(extra_value);
    else distance = distance_base(pair_dsym) + 16'(extra_value);

    stage_token_value = '0;
    if (stage_direct) begin
      stage_token_value = stage_direct_token;
    end else if (stage_distance) begin
      stage_token_value[1:0] = TK_MATCH;
      stage_token_value[14:6] = match_length;
      stage_token_value[37:22] = distance;
    end else if (stage_kind == EK_PAIR) begin
      stage_token_value[1:0] = TK_MATCH;
      stage_token_value[14:6] = stage_entry[16:8];
      stage_token_value[37:22] = distance;
    end else begin
      stage_token_value[1:0] = TK_LITS;
      stage_token_value[5:2] = {2'b00, stage_entry[9:8]};
      stage_token_value[29:6] = stage_entry[33:10];
    end
    stage_token = stage_valid && (stage_direct || stage_distance || stage_kind == EK_LIT ||
                                  stage_kind == EK_PAIR);
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_direct && !stage_distance && stage_kind == EK_LEN) match_length <= length;
  end

  // OUTPUT COUNT
  // A match that reaches past the stream's output so far stops the core a
  // cycle after its stage. The copier would find it later, after more input
  // had been consumed, so the core keeps the bytes after the match's last bit
  // in far_leftover for bytes_in.
  logic [15:0] produced;             // stream output, saturated at 32,768
  logic [15:0] produced_next;
  logic [8:0]  token_bytes;
  logic        token_match;
  logic        check_pending;        // a match is in stage 2, its check lands next cycle
  logic        too_far;
  logic [4:0]  far_leftover;

  always_comb begin
    token_match = stage_token_value[1:0] == TK_MATCH;
    case (stage_token_value[1:0])
      TK_LITS:  token_bytes = 9'(stage_token_value[5:2]);
      TK_MATCH: token_bytes = stage_token_value[14:6];
      default:  token_bytes = '0;
    endcase
    produced_next = produced + 16'(token_bytes);
    if (produced_next > 16'd32768) produced_next = 16'd32768;
    check_pending = stage_valid && !stage_direct && (stage_distance || stage_kind == EK_PAIR);
  end

  always_ff @(posedge clk) begin
    too_far <= stage_token && token_match && stage_token_value[37:22] > produced;
    if (stage_token) produced <= produced_next;
    if (stage_token && token_match && !too_far && state != S_ERROR)
      far_leftover <= 5'(merged_count) - 5'(bit_offset != 3'd0);
    else if (take)
      far_leftover <= far_leftover + 5'(in_bytes);
    if (rst || stream_start) produced <= '0;
    if (rst || flush || stream_start) too_far <= 1'b0;
  end

  // TOKEN FIFO
  logic [TOKEN_BITS-1:0] fifo [TOKEN_FIFO_DEPTH];
  logic [3:0]  fifo_write, fifo_read;

  always_ff @(posedge clk) begin
    if (stage_token) fifo[fifo_write] <= stage_token_value;
  end

  assign tok_valid = fifo_count != 0;
  assign tok = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (rst || flush || stream_start) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (stage_token) fifo_write <= fifo_write + 4'd1;
      if (pop) fifo_read <= fifo_read + 4'd1;
      fifo_count <= fifo_count + 5'(stage_token) - 5'(pop);
    end
  end

  // MAIN SEQUENCE
  logic        fail;
  logic [7:0]  fail_code;
  logic        starved_q;
  logic        hungry;
  logic        fixed_hit;
  logic        build_fixed_q;
  phase_t      phase_next;

  always_comb begin
    fail = 1'b0;
    fail_code = ERR_OK;
    hungry = 1'b0;
    case (state)
      S_HEADER: begin
        hungry = !header_ok;
        if (header_ok && win_q[2:1] == 2'd3) begin
          fail = 1'b1;
          fail_code = ERR_BAD_BLOCK_TYPE;
        end else if (header_ok && win_q[2:1] == 2'd2 && (win_q[7:3] > 5'd29 || win_q[12:8] > 5'd29)) begin
          fail = 1'b1;
          fail_code = ERR_TOO_MANY_SYMBOLS;
        end
      end
      S_CL_LENGTHS: hungry = !avail_3;
      S_CL_BUILD:
        if (cl_step == 4'd7 && !cl_empty && cl_running + 11'(cl_longest_count) != 11'd128) begin
          fail = 1'b1;
          fail_code = ERR_BAD_CL_SET;
        end
      S_CL_SYMBOLS: begin
        hungry = !cl_fast && !cl_fit_q && !header_full && 7'(cl_need) > avail;
        if (repeat_bad) begin
          fail = 1'b1;
          fail_code = ERR_BAD_REPEAT;
        end
      end
      S_BUILD:
        if (set_error) begin
          fail = 1'b1;
          fail_code = set_error_code;
        end
      S_DECODE: begin
        hungry = !relookup && !table_fit && addr_bits == avail;
        if (table_commit && entry_kind == EK_ERR && !check_pending) begin
          fail = 1'b1;
          fail_code = (phase == P_LIT || phase == P_LONG_LIT) ? ERR_BAD_LITLEN_CODE : ERR_BAD_DIST_CODE;
        end
        if (code_error) begin
          fail = 1'b1;
          fail_code = code_error_code;
        end
      end
      S_STORED_LENGTH: begin
        hungry = !avail_32;
        if (!hungry && !stored_ok) begin
          fail = 1'b1;
          fail_code = ERR_BAD_STORED_LEN;
        end
      end
      S_STORED_COPY: hungry = merged_count == 0;
      S_TRAILER_BYTES: hungry = !avail_32;
      default: ;
    endcase
    // zlib stops at the match, ahead of anything decoded after it
    if (too_far && state != S_ERROR) begin
      fail = 1'b1;
      fail_code = ERR_DIST_TOO_FAR;
    end
  end

  always_comb begin
    phase_next = phase;
    if (table_commit)
      case (phase)
        P_LIT, P_LONG_LIT:
          case (entry_kind)
            EK_LEN: phase_next = P_DIST;
            EK_SUB: phase_next = P_LONG_LIT;
            default: phase_next = P_LIT;
          endcase
        default: phase_next = (entry_kind == EK_SUB) ? P_LONG_DIST : P_LIT;
      endcase
    if (state != S_DECODE) phase_next = P_LIT;
  end

  assign build_dynamic = state == S_CL_SYMBOLS && header_full;
  assign build_fixed = build_fixed_q;
  assign block_start = build_dynamic || build_fixed_q || fixed_hit;
  assign starved = starved_q;

  always_ff @(posedge clk) begin
    header_start <= 1'b0;
    run_valid <= 1'b0;
    build_fixed_q <= 1'b0;
    fixed_hit <= 1'b0;
    table_ready <= builder_ready || fixed_hit;
    trailer_valid <= 1'b0;
    stage_valid <= 1'b0;
    stage_direct <= 1'b0;
    header_full <= 1'b0;
    repeat_bad <= 1'b0;

    // buffer, window and the source of the next entry
    buffer_count <= count_next;
    for (int j = 0; j < 5; j++) count_is[j] <= count_next == 4'(j);
    held_entry <= table_entry;
    use_held <= hold;
    if (hold) begin
      buffer <= merged;
      win_q <= aligned[31:0];
      use_table <= '0;
    end else begin
      if (byte_mode) begin
        buffer <= byte_dropped;
        win_q <= byte_dropped[31:0];
      end else begin
        buffer <= carry_sum[3] ? (dropped >> 8) : dropped;
        win_q <= window_shifted;
      end
      bit_offset <= carry_sum[2:0];
      use_table <= {phase_next == P_LONG_LIT || phase_next == P_LONG_DIST, phase_next == P_DIST,
                    phase_next == P_LIT};
      addr_bits <= avail_merged - 7'(window_shift);
    end
    phase <= phase_next;
    relookup <= hold && take;
    starved_q <= hungry && !take;
    code_error <= table_commit && entry_kind == EK_ERR && check_pending;
    code_error_code <= (phase == P_LIT || phase == P_LONG_LIT) ? ERR_BAD_LITLEN_CODE : ERR_BAD_DIST_CODE;
    cl_fit_q <= state == S_CL_SYMBOLS && !cl_go && !take && (cl_fit_q || (!cl_fast && 7'(cl_need) <= avail));

    case (state)
      S_HEADER:
        // The header's own check rather than fail, which also carries the
        // lookup errors from the EBR outputs.
        if (header_ok && !header_bad) begin
          final_block <= win_q[0];
          case (win_q[2:1])
            2'd0: state <= S_STORED_ALIGN;
            2'd1:
              if (fixed_cached) begin
                fixed_hit <= 1'b1;
                state <= S_DECODE;
              end else begin
                build_fixed_q <= 1'b1;
                state <= S_BUILD;
              end
            default: begin
              litlen_codes <= 9'd257 + 9'(win_q[7:3]);
              dist_codes <= 6'd1 + 6'(win_q[12:8]);
              cl_codes <= 5'd4 + 5'(win_q[16:13]);
              cl_lengths_bits <= 7'd12 + 7'(win_q[16:13]) + {2'b00, win_q[16:13], 1'b0};
              // The header takes 17 bits, so the offset moves on by one.
              cl_bulk_bytes <= 4'((7'd19 + 7'(win_q[16:13]) + {2'b00, win_q[16:13], 1'b0} +
                                   7'(3'(bit_offset + 3'd1))) >> 3);
              header_start <= 1'b1;
              cl_read <= '0;
              cl_length <= '0;
              state <= S_CL_LENGTHS;
            end
          endcase
        end

      S_CL_LENGTHS:
        if (cl_read == 0 && buffer_count >= cl_bulk_bytes) begin
          for (int i = 0; i < 19; i++)
            cl_length[CL_ORDER[i]] <= (5'(i) < cl_codes) ? aligned[3*i +: 3] : 3'd0;
          cl_step <= '0;
          state <= S_CL_BUILD;
        end else if (avail_3) begin
          cl_length[CL_ORDER[cl_read]] <= win_q[2:0];
          cl_read <= cl_read + 5'd1;
          if (cl_read + 5'd1 == cl_codes) begin
            cl_step <= '0;
            state <= S_CL_BUILD;
          end
        end

      S_CL_BUILD: begin
        cl_step <= cl_step + 4'd1;
        if (cl_step == 0) begin
          for (int s = 0; s < 19; s++) cl_total[s] <= 4'(cl_length[s]) + cl_extra(s);
          cl_longest_count <= 5'($countones(cl_is_longest));
          for (int s = 0; s < 19; s++)
            for (int i = 0; i < 7; i++) cl_mask[s][i] <= 3'(i) < cl_length[s];
          cl_empty <= cl_length == '0;
          cl_running <= '0;
        end else begin
          for (int s = 0; s < 19; s++)
            if (cl_of_length[s]) cl_code[s] <= 7'(cl_running) + 7'(cl_rank[s] << (3'd7 - cl_build_length));
          cl_running <= cl_running + (11'(cl_length_count) << (3'd7 - cl_build_length));
        end
        if (cl_step == 4'd7) begin
          have <= '0;
          remaining <= 9'(litlen_codes) + 9'(dist_codes);
          last_length <= '0;
          state <= S_CL_SYMBOLS;
        end
      end

      S_CL_SYMBOLS: begin
        // the repeat and header-complete checks are registered, one cycle after the symbol
        if (cl_go) begin
          run_valid <= 1'b1;
          run_value <= repeat_value;
          run_count <= repeat_count;
          run_position <= have;
          have <= have + 9'(repeat_count);
          remaining <= remaining - 9'(repeat_count);
          last_length <= repeat_value;
          header_full <= repeat_fills;
          repeat_bad <= repeat_over;
        end
        if (header_full) state <= S_BUILD;
      end

      S_BUILD:
        if (builder_ready) state <= S_DECODE;

      S_DECODE:
        if (table_commit) begin
          if (entry_kind == EK_EOB) state <= final_block ? S_TRAILER : S_HEADER;
          if (entry_kind == EK_SUB) sub_saved <= {table_entry[21:18], table_entry[16:8]};
          if (entry_kind == EK_LIT || entry_kind == EK_LEN || entry_kind == EK_PAIR) begin
            stage_valid <= 1'b1;
            stage_entry <= table_entry[33:5];
            stage_window <= win_q;
            stage_distance <= phase == P_DIST || phase == P_LONG_DIST;
          end
        end

      S_STORED_ALIGN: state <= S_STORED_LENGTH;

      S_STORED_LENGTH:
        if (avail_32) begin
          stored_left <= win_q[15:0];
          stored_short <= win_q[15:3] == 0;
          if (win_q[15:0] == 0) state <= final_block ? S_TRAILER : S_HEADER;
          else state <= S_STORED_COPY;
        end

      S_STORED_COPY:
        if (stored_bytes != 0) begin
          stage_valid <= 1'b1;
          stage_direct <= 1'b1;
          // bytes past the count are not cleared, since the copier and framing ignore them
          stage_direct_token <= {merged[63:0], stored_bytes, TK_LITS};
          stored_left <= stored_left - 16'(stored_bytes);
          stored_short <= stored_left - 16'(stored_bytes) < 16'd8;
          if (16'(stored_bytes) == stored_left) state <= final_block ? S_TRAILER : S_HEADER;
        end

      S_TRAILER:
        if (room) begin
          stage_valid <= 1'b1;
          stage_direct <= 1'b1;
          stage_direct_token <= {68'd0, TK_END};
          trailer_part <= '0;
          trailer <= '0;
          state <= (trailer_parts == 0) ? S_DONE : S_TRAILER_BYTES;
          if (trailer_parts == 0) accepting <= 1'b0;
        end

      S_TRAILER_BYTES:
        if (avail_32) begin
          trailer[32*trailer_part +: 32] <= win_q;
          trailer_part <= trailer_part + 2'd1;
          if (trailer_part + 2'd1 == trailer_parts) begin
            trailer_valid <= 1'b1;
            state <= S_DONE;
            accepting <= 1'b0;
          end
        end

      default: ;
    endcase

    if (fail) begin
      state <= S_ERROR;
      accepting <= 1'b0;
      error_code <= fail_code;
    end

    if (rst || flush || stream_start) begin
      state <= (stream_start && !flush && !rst) ? S_HEADER : S_IDLE;
      accepting <= stream_start && !flush && !rst;
      phase <= P_LIT;
      use_table <= 3'b001;
      buffer <= '0;
      buffer_count <= '0;
      count_is <= 5'b00001;
      bit_offset <= '0;
      win_q <= '0;
      addr_bits <= '0;
      relookup <= 1'b0;
      code_error <= 1'b0;
      cl_fit_q <= 1'b0;
      error_code <= ERR_OK;
      starved_q <= 1'b0;
      final_block <= 1'b0;
      stage_valid <= 1'b0;
      header_full <= 1'b0;
      repeat_bad <= 1'b0;
    end
    if (stream_start) wrapper_q <= wrapper;
  end

  assign done = state == S_DONE;
  assign leftover_bytes = (state == S_ERROR && error_code == ERR_DIST_TOO_FAR) ? far_leftover :
                          (state == S_DONE || state == S_ERROR) ? 5'(buffer_count) - 5'(bit_offset != 3'd0) : 5'd0;
  assign error_valid = state == S_ERROR;

endmodule
