// Deflate decoder that turns the compressed bit stream into literal and match tokens, one table read a cycle.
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
  output logic        check_valid,      // pulse, the trailer's first word is in trailer[31:0]
  output logic        done,
  output logic [4:0]  leftover_bytes,   // whole bytes after the last consumed bit, once done or failed, and with check_valid
  output logic        starved,
  output logic        error_valid,
  output logic [7:0]  error_code,
  input  logic        flush,

  output logic        block_start,
  output logic        table_ready,

  // CONTEXT PORT OF VARIANT B
  input  context_pkg::decode_ctx_request_t  ctx_request,
  output context_pkg::decode_ctx_response_t ctx_response
);

  localparam int BUFFER_BYTES = 24;
  localparam int TAKE_LIMIT   = BUFFER_BYTES - 8;  // a beat is taken while at most this many bytes are held
  localparam int ALIGNED_BITS = 74;                // window span, and the code length code lengths at 17
  localparam int FAST_BITS    = 71;                // two entries of 31 bits and an index

  typedef enum logic [3:0] {
    S_IDLE, S_HEADER, S_CL_LENGTHS, S_CL_BUILD, S_CL_SYMBOLS, S_BUILD, S_DECODE,
    S_STORED_ALIGN, S_STORED_LENGTH, S_STORED_COPY, S_END, S_TRAILER, S_TRAILER_BYTES,
    S_DONE, S_ERROR
  } state_t;

  localparam logic [2:0] ROOT = 3'b001;
  localparam logic [2:0] DIST = 3'b010;
  localparam logic [2:0] LONG = 3'b100;

  state_t      state;
  logic [1:0]  wrapper_q;
  logic        accepting;            // state is none of S_IDLE, S_DONE and S_ERROR, for in_ready
  logic        final_block;

  // BIT BUFFER
  // Whole bytes wait in the buffer from the byte that holds bit A. The
  // register aligned holds the same bits from A, and shift is what the
  // previous cycle consumed, so this cycle's window starts at A + shift.
  // Bits consumed now only reach aligned at the end of the next cycle, when
  // aligned and the buffer bytes behind it pass the same two-level shift as
  // the window. The byte steps (stored length, stored data, trailer) take
  // whole bytes at once instead, and their count is known a cycle ahead in
  // direct, so every select of the buffer comes from registers.
  logic [8*BUFFER_BYTES-1:0] buffer;
  logic [4:0]  buffer_count;
  logic [TAKE_LIMIT:0] count_is;     // one-hot buffer_count up to TAKE_LIMIT, the merge select
  logic        beat_room;            // buffer_count is at most TAKE_LIMIT
  logic [ALIGNED_BITS-1:0] aligned;
  logic [7:0]  have;                 // valid bits from A
  logic [4:0]  shift;
  logic [3:0]  direct;               // bytes that a byte step consumes in this cycle
  logic [2:0]  bit_offset;           // of A in the first buffer byte
  logic [6:0]  step;                 // bits that leave the buffer, bit offset of A, shift and direct
  logic [7:0]  avail;                // valid bits from the window's start
  logic [7:0]  beat_at;              // where a beat taken now starts in the next aligned
  logic [6:0]  consume;              // shift and direct, which never overlap
  logic [ALIGNED_BITS-1:0] beat_placed;
  logic [ALIGNED_BITS+30:0] extended; // aligned and the 31 buffer bits behind it
  logic [ALIGNED_BITS-1:0] advanced; // extended less the bits consumed now
  logic [39:0] window;

  logic        take;
  logic [3:0]  take_bytes;
  logic [63:0] beat;
  logic [8*BUFFER_BYTES-1:0] merged;
  logic [8*BUFFER_BYTES-1:0] placed;   // the beat at the buffer's first free byte, taken or not
  logic [8*BUFFER_BYTES-1:0] dropped;
  logic [ALIGNED_BITS-1:0] held_dropped; // the buffer without the beat, dropped by a byte step
  logic [ALIGNED_BITS-1:0] aligned_next;
  logic [4:0]  shift_next;
  logic [3:0]  direct_next;
  logic [4:0]  count_next;
  logic [7:0]  have_next;

  assign in_ready = beat_room && accepting;
  assign take = in_valid && in_ready;

  // The beat lands in aligned right behind the last valid bit, at a
  // position kept in a register, so it needs no shifted buffer first.
  always_comb begin
    for (int b = 0; b < 8; b++) beat[8*b +: 8] = (4'(b) < in_bytes) ? in_data[8*b +: 8] : 8'd0;
    take_bytes = take ? in_bytes : 4'd0;
    // The sums of registered counts are formed here rather than registered,
    // which keeps the adders off the path from the table outputs to shift.
    // A byte step follows alignment, so shift is below 8 whenever direct is
    // set and the two are joined without an adder.
    consume = 7'(shift) | {direct, 3'b000};
    step = 7'(bit_offset) + consume;
    avail = have - 8'(shift);
    beat_at = have - 8'(consume);
    placed = '0;
    for (int j = 0; j <= TAKE_LIMIT; j++)
      placed = placed | ({8*BUFFER_BYTES{count_is[j]}} & ((8*BUFFER_BYTES)'(beat) << (8 * j)));
    merged = buffer | (placed & {8*BUFFER_BYTES{take}});
    dropped = merged >> {step[6:3], 3'b000};
    count_next = buffer_count + 5'(take_bytes) - 5'(step[6:3]);
    have_next = {count_next, 3'b000} - 8'(step[2:0]);
    // the beat is placed whether or not it is taken, and gated last
    beat_placed = ALIGNED_BITS'((ALIGNED_BITS + 64)'(beat) << beat_at);
    extended = {31'(buffer >> (7'(bit_offset) + 7'(ALIGNED_BITS))), aligned};
    // A byte step leaves whole bytes, so its aligned value is the buffer
    // dropped by them. The beat joins last in either case, off the path
    // through the buffer shift.
    held_dropped = ALIGNED_BITS'(buffer >> {step[6:3], 3'b000});
    aligned_next = ((direct != 0) ? held_dropped : advanced) | (beat_placed & {ALIGNED_BITS{take}});
  end

  decode_shift #(.WIDTH(40)) window_shift (.data(aligned[70:0]), .shift(shift), .result(window));
  decode_shift #(.WIDTH(ALIGNED_BITS)) aligned_shift (.data(extended), .shift(shift), .result(advanced));

  // TABLE LOOKUP
  // The select takes each table's total straight from its EBR output pins
  // and drives the root and distance address pins. Everything else works on
  // the registered entry, a cycle after its read.
  logic [35:0] lit_entry, dist_entry, long_entry;
  logic [2:0]  use_table;
  logic [2:0]  consume_table;        // use_table of a read that commits, which shift takes its total from
  logic [8:0]  inject;
  logic [8:0]  lookup_address;
  logic [8:0]  long_address, long_formed, long_held;

  assign inject = (use_table == 3'b000) ? window[8:0] : 9'd0;

  decode_select select (
    .window,
    .count_root (lit_entry[4:0]),
    .count_dist (dist_entry[4:0]),
    .count_long (long_entry[4:0]),
    .use_table,
    .inject,
    .address    (lookup_address)
  );

  // LOOKUP STATE
  // A read cycle has a lookup's entry on the pins of lookup_table. A fast
  // lookup is consumed by the select in its read cycle. A slow one is read
  // with the select masked, so the same address is read again, and is tested
  // in the next cycle, where the select consumes it only if it fits.
  logic [35:0] entry;
  logic [2:0]  entry_table;
  logic        fast_commit;          // entry was read fast in the previous cycle
  logic        testing;              // entry was read slow in the previous cycle
  logic        pending;              // a lookup waits on lookup_table
  logic [2:0]  lookup_table;
  logic        fast;                 // the next read is fast
  logic [7:0]  avail_before;
  logic [7:0]  lookup_bits;          // bits of the tested entry in the window that selected it
  logic        lookup_final;         // that window held the stream's last bit
  logic        final_before;
  logic        long_from_dist;       // the long entry follows a distance SUB
  logic        pending_distance;     // the next lookup reads the distance table
  logic        waiting;              // a failed lookup waits for input before it is read again
  logic        long_waiting;         // a failed long entry waits for wait_bits in the window
  logic [4:0]  wait_bits;
  logic [3:0]  long_width;           // index bits of the SUB that led to the long table
  logic        took_before, took_twice; // a beat was taken one and two cycles ago
  logic        index_wait;           // the tested entry failed on its index alone
  logic        wait_next, long_wait_next;
  logic [4:0]  wait_bits_next;
  logic [8:0]  pending_length;       // length of a committed LEN, for its distance

  logic [2:0]  kind;
  logic        dist_format;          // the entry is in the distance format
  logic        is_lit, is_len, is_pair, is_dist, is_eob, is_sub, is_err;
  logic [4:0]  total;
  logic [7:0]  lookup_bits_next;
  logic        bits_ge9, bits_ge31;  // lookup_bits of at least 9 and 31
  logic        fit, total_fits;
  logic        lookup_now;
  logic [2:0]  table_now;
  logic        in_decode;
  logic        read_ok;              // neither the token rule nor a wait stops a read
  (* keep *) logic [2:0] held_use;   // use_table without a fast read's successor
  (* keep *) logic fast_follow;      // a fast read's successor is read now
  (* keep *) logic next_root, next_dist; // the table that follows the entry's kind
  logic        read;
  logic        stage;                // entry commits its tokens in this cycle
  logic        header_step;
  logic        too_far;
  logic        fail;
  logic [7:0]  fail_code;
  logic [4:0]  fifo_count;
  logic        pop;

  assign pop = tok_valid && tok_ready;

  always_comb begin
    kind = entry[7:5];
    total = entry[4:0];
    is_lit = !dist_format && kind == EK_LIT;
    is_len = !dist_format && kind == EK_LEN;
    is_pair = !dist_format && kind == EK_PAIR;
    is_dist = dist_format && kind == EK_DIST;
    is_eob = !dist_format && kind == EK_EOB;
    is_sub = kind == EK_SUB;
    is_err = kind == EK_ERR;

    // A LIT, LEN or SUB entry depends on every index bit, so a slow one
    // also waits for the index until the window holds the stream's last bit.
    total_fits = bits_ge31 || total <= lookup_bits[4:0];
    fit = total_fits && (!(is_lit || is_len || is_sub) || bits_ge9 || lookup_final);

    // After a fast read the next table follows from the entry just registered.
    lookup_now = fast_commit ? !(is_sub || is_eob || is_err) : pending;
    table_now = fast_commit ? (is_len ? DIST : ROOT) : lookup_table;

    // Every term of the table choice but the entry's kind is a register, to
    // keep use_table well ahead of the totals. A test cycle selects the next
    // address as if the entry fits. If it does not, that address is read and
    // discarded, and the lookup is read again a cycle later.
    in_decode = state == S_DECODE;
    read = in_decode && lookup_now && read_ok;
    stage = in_decode && (fast_commit || (testing && fit));
    // use_table is written out so that the entry's kind enters the last
    // LUT, beside terms that are formed from registers alone
    fast_follow = in_decode && read_ok && fast && fast_commit;
    for (int t = 0; t < 3; t++)
      held_use[t] = in_decode && ((!fast_commit && read_ok && fast && pending && lookup_table[t]) ||
                                  (testing && entry_table[t]));
    next_root = !dist_format ? !(kind == EK_LEN || kind == EK_EOB || kind == EK_SUB || kind == EK_ERR)
                             : !(kind == EK_SUB || kind == EK_ERR);
    next_dist = !dist_format && kind == EK_LEN;
    use_table[0] = held_use[0] || (fast_follow && next_root);
    use_table[1] = held_use[1] || (fast_follow && next_dist);
    use_table[2] = held_use[2];
    for (int t = 0; t < 3; t++) consume_table[t] = use_table[t] && (!testing || fit);
  end

  // LONG-CODE ADDRESS
  // Formed in the commit cycle of a SUB, when aligned starts at the root
  // index, and held for the read and a test of the long entry.
  always_comb begin
    long_formed = entry[16:8] + 9'(aligned[14:9] & 6'((7'd1 << entry[21:18]) - 7'd1));
    long_address = (state == S_DECODE && (fast_commit || testing) && is_sub) ? long_formed : long_held;
  end

  always_ff @(posedge clk) long_held <= long_address;

  assign lookup_bits_next = avail_before - 8'(shift);

  // WAITING FOR INPUT
  // A test that fails with no new bits since the select waits for a beat,
  // and the lookup is read again three cycles after it is taken, never
  // before the model's first read of a job and its test. A long entry that
  // fails waits until the window holds its total, or its index if that was
  // incomplete, and then its root entry is read again.
  always_comb begin
    wait_next = waiting && !took_twice && !(index_wait && input_final && !took_before);
    long_wait_next = long_waiting && avail < 8'(wait_bits);
    wait_bits_next = wait_bits;
    if (state == S_DECODE && testing && !fit) begin
      if (entry_table[2]) begin
        wait_bits_next = (lookup_bits >= 8'd9 + 8'(long_width)) ? total : 5'd9 + 5'(long_width);
        long_wait_next = avail < 8'(wait_bits_next);
      end else if (avail == lookup_bits && !(total_fits && input_final)) begin
        wait_next = 1'b1;
      end
    end
    if (state != S_DECODE) begin
      wait_next = 1'b0;
      long_wait_next = 1'b0;
    end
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
  logic [8:0]       litlen_codes;
  logic [5:0]       dist_codes;
  logic [4:0]       cl_codes;
  logic [6:0]       cl_lengths_bits;  // 3 x (HCLEN + 4)
  logic [56:0]      cl_bulk;
  logic             cl_bulk_go;
  logic [8:0]       have_lengths;
  logic [3:0]       last_length;

  // The code length code lengths are read at once, as soon as the window
  // holds them all. The header's 17 bits are still in aligned in the first
  // cycle after it, and nothing is consumed while they wait.
  assign cl_bulk = (shift == 5'd17) ? aligned[17 +: 57] : aligned[56:0];
  assign cl_bulk_go = state == S_CL_LENGTHS && avail >= 8'(cl_lengths_bits);

  // CL SYMBOL MATCH
  // Exactly one pattern of a complete code matches, so the fields are ORed
  // rather than priority-encoded. The symbols are read from cl_bits, a
  // register that holds the next 14 bits from the symbol's first bit, so
  // the window shift stays out of this loop. A symbol commits at once when
  // cl_bits is full, otherwise a cycle after it was seen to fit.
  logic [18:16][3:0] cl_total;        // code and extra bits of the repeat symbols
  logic [18:0][6:0] cl_mask;          // low cl_length bits set
  logic [18:0] cl_match;
  logic [4:0]  cl_symbol;
  logic [3:0]  cl_need;
  logic [7:1][7:0] cl_limit;          // end of the codes up to each length, MSB-aligned in 1/128
  logic [6:0]  cl_prefix;             // the next 7 bits, first bit most significant
  logic [3:0]  cl_code_length;
  logic [6:1]  cl_longer;             // the code is longer than each length, a thermometer
  logic [13:0] cl_bits_next;
  logic [14:0] cl_take;               // one-hot bits that the committing symbol consumes
  logic [13:0] cl_bits;
  logic [3:0]  cl_valid;              // valid bits in cl_bits, up to 14
  logic [7:0]  cl_spare;              // avail less 14, what may be consumed and leave cl_bits full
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

  // The bits a symbol consumes are its code length, found by comparing the
  // next 7 bits with the end of each length's codes, plus the extra bits of
  // the three repeat symbols. This keeps the 19 matches off the loop through
  // cl_bits, and they only name the symbol.
  always_comb begin
    cl_symbol = '0;
    for (int s = 0; s < 19; s++) begin
      logic [6:0] stream_code;
      for (int i = 0; i < 7; i++) stream_code[i] = cl_code[s][6 - i];
      cl_match[s] = cl_mask[s] != 0 && ((cl_bits[6:0] ^ stream_code) & cl_mask[s]) == 0;
      cl_symbol = cl_symbol | ({5{cl_match[s]}} & 5'(s));
    end
    for (int i = 0; i < 7; i++) cl_prefix[i] = cl_bits[6 - i];
    // the limits rise with the length, so the compares form a thermometer
    for (int l = 1; l < 7; l++) cl_longer[l] = {1'b0, cl_prefix} >= cl_limit[l];
    cl_code_length = 4'd1 + {1'b0, cl_longer[4], (cl_longer[2] && !cl_longer[4]) || cl_longer[6],
                             (cl_longer[1] && !cl_longer[2]) || (cl_longer[3] && !cl_longer[4]) ||
                             (cl_longer[5] && !cl_longer[6])};
    cl_need = cl_match[16] ? cl_total[16] : cl_match[17] ? cl_total[17] : cl_match[18] ? cl_total[18] : cl_code_length;
    if (cl_empty) begin
      cl_symbol = '0;
      cl_need = 4'd1;
    end
    cl_spare = avail - 8'd14;
    cl_go = state == S_CL_SYMBOLS && !header_full && !repeat_bad && (cl_valid == 4'd14 || cl_fit_q);
    // The three repeat symbols have known code lengths, so their counts and
    // checks are worked out from the window at once and the match only selects.
    for (int r = 0; r < 3; r++) begin
      logic [6:0] field;
      field = 7'(cl_bits >> cl_length[16 + r]);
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
    repeat_over = !cl_empty && ((cl_match[16] && (have_lengths == 0 || 9'(repeat_counts[0]) > remaining)) ||
                                (cl_match[17] && 9'(repeat_counts[1]) > remaining) ||
                                (cl_match[18] && 9'(repeat_counts[2]) > remaining));
  end

  // The next cl_bits are picked by a one-hot count, which spares the
  // count's encoding and the commit gate on the way back into cl_bits.
  always_comb begin
    logic [7:1] length_is;
    logic       repeat_match;
    length_is[1] = !cl_longer[1];
    for (int l = 2; l < 7; l++) length_is[l] = cl_longer[l - 1] && !cl_longer[l];
    length_is[7] = cl_longer[6];
    repeat_match = cl_match[16] || cl_match[17] || cl_match[18];
    cl_take[0] = !cl_go;
    for (int n = 1; n < 15; n++) begin
      logic hit;
      hit = !repeat_match && n < 8 && length_is[n < 8 ? n : 7];
      for (int r = 16; r < 19; r++) hit = hit || (cl_match[r] && cl_total[r] == 4'(n));
      cl_take[n] = cl_go && (cl_empty ? n == 1 : hit);
    end
    cl_bits_next = '0;
    for (int n = 0; n < 15; n++) cl_bits_next = cl_bits_next | ({14{cl_take[n]}} & window[n +: 14]);
  end

  // CL TABLE BUILD STEP
  // Each build step assigns the codes of one length from the running first
  // code. The symbols of the length, their ranks among it and its count are
  // worked out a step ahead and registered, so the step itself only shifts
  // and adds.
  logic [18:0]      cl_of_length;
  logic [18:0][4:0] cl_rank;
  logic [4:0]       cl_length_count;
  logic [18:0]      cl_of_next;
  logic [18:0][4:0] cl_rank_next;
  logic [4:0]       cl_count_next;
  logic [18:0]      cl_is_longest;
  logic [4:0]       cl_longest_count;  // codes of 7 bits, for the final Kraft check
  logic [2:0]       cl_build_length;

  always_comb begin
    cl_build_length = cl_step[2:0];
    for (int s = 0; s < 19; s++) cl_of_next[s] = cl_length[s] == 3'(cl_step + 4'd1);
    for (int s = 0; s < 19; s++) cl_rank_next[s] = 5'($countones(cl_of_next & 19'((20'd1 << s) - 20'd1)));
    cl_count_next = 5'($countones(cl_of_next));
    for (int s = 0; s < 19; s++) cl_is_longest[s] = cl_length[s] == 3'd7;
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

  // A restore rebuilds the tables through the builder's own inputs while the
  // engine holds the core, which then sends the builder nothing itself.
  logic        ctx_hold;
  logic [8:0]  lit_runs;
  logic [5:0]  dist_runs;
  logic [11:0] context_run;

  assign ctx_hold = ctx_request.hold;

  logic        block_fixed;
  logic        resume_pending, resume_symbols;
  state_t      resume_state;
  logic [ALIGNED_BITS-1:0] load_residue;
  logic [7:0]  load_bits;
  logic [2:0]  load_offset;
  logic [4:0]  load_count;
  logic [3:0]  block_now;

  table_builder builder (
    .clk,
    .rst,
    .header_start   (ctx_hold ? ctx_request.header_start : header_start),
    .litlen_codes   (ctx_hold ? ctx_request.state.litlen_codes : litlen_codes),
    .dist_codes     (ctx_hold ? ctx_request.state.dist_codes : dist_codes),
    .run_valid      (ctx_hold ? ctx_request.run_valid : run_valid),
    .run_value      (ctx_hold ? ctx_request.run_value : run_value),
    .run_count      (ctx_hold ? ctx_request.run_count : run_count),
    .run_position   (ctx_hold ? ctx_request.run_position : run_position),
    .build_dynamic  (ctx_hold ? ctx_request.build_dynamic : build_dynamic),
    .build_fixed    (ctx_hold ? ctx_request.build_fixed : build_fixed),
    .select_fixed,
    .abort          (stream_start || flush),
    .ready          (builder_ready),
    .set_error,
    .set_error_code,
    .fixed_cached,
    .lit_addr       (lookup_address),
    .dist_addr      (lookup_address),
    .long_addr      (long_address),
    .lit_entry,
    .dist_entry,
    .long_entry,
    .context_address (ctx_request.run_address),
    .context_run,
    .lit_runs,
    .dist_runs
  );

  // AUXILIARY STEPS
  // Headers, code lengths and alignment consume through shift like the
  // lookups. The stored length, stored bytes and trailer bytes are whole
  // bytes and leave the buffer at once.
  logic        stored_ok;            // NLEN is the complement of LEN
  logic        stored_failed;        // NLEN was not the complement of LEN, the job fails in this cycle
  logic [15:0] stored_after;         // stored bytes left after this cycle's
  logic [4:0]  copy_base;            // buffer bytes after this cycle's stored bytes, before a beat
  logic [4:0]  stored_base;          // the same after LEN and NLEN
  logic [31:0] stored_header;        // LEN and NLEN, seen from the alignment cycle
  logic [31:0] stored_header_q;      // the same, registered for the length cycle
  logic [15:0] stored_length_q;
  logic [15:0] stored_left;
  logic [1:0]  trailer_parts;
  logic [1:0]  trailer_part;
  logic        header_ok;
  logic        header_bad;           // reserved block type or too many symbols
  logic        header_failed;        // a header was bad, the job fails in this cycle
  logic [7:0]  header_code;
  logic [4:0]  header_need;
  logic [2:0]  align_bits;
  logic [4:0]  aux_shift;
  logic [4:0]  cl_rest;              // code length code bits above 31, consumed a cycle later
  logic        avail_next_32;
  logic        stored_go;            // the window holds the alignment bits, LEN and NLEN
  logic        copy_room_next;       // room for stored bytes next cycle, with nothing else pushed
  logic        avail_3, avail_17, avail_32;

  always_comb begin
    avail_3 = avail >= 8'd3;
    avail_17 = avail >= 8'd17;
    avail_32 = avail >= 8'd32;
    header_step = !too_far && !header_failed &&
                  (state == S_HEADER || (state == S_DECODE && fast_commit && is_eob && !final_block));
    header_need = (window[2:1] == 2'd2) ? 5'd17 : 5'd3;
    header_ok = (window[2:1] == 2'd2) ? avail_17 : avail_3;
    // HLIT or HDIST above 29 is 30 or 31, so four bits tell it
    header_bad = window[2:1] == 2'd3 ||
                 (window[2:1] == 2'd2 && (window[7:4] == 4'hf || window[12:9] == 4'hf));
    align_bits = 3'd0 - step[2:0];

    // LEN and NLEN are taken in the alignment cycle, which waits until the
    // window holds them, and checked from a register in the length cycle.
    stored_header = 32'(window >> align_bits);
    stored_length_q = stored_header_q[15:0];
    stored_ok = stored_length_q == ~stored_header_q[31:16];
    stored_after = stored_left - 16'(direct);
    copy_base = buffer_count - 5'(direct);
    // LEN starts on a byte, so the bits before it in the buffer's first
    // byte are consumed exactly when A is not on a byte
    stored_base = buffer_count - 5'd4 - 5'(bit_offset != 3'd0);
    // A byte step is set up from this cycle's window alone, leaving out the
    // beat taken now. The trailer is not counted by the model, so it may
    // start a cycle later. The states that ask have no byte step running,
    // and the window less the alignment bits holds whole buffer bytes, so
    // four of them are there exactly when the window holds 32 bits.
    avail_next_32 = avail_32;
    stored_go = avail_next_32;
    copy_room_next = fifo_count + 5'(state == S_STORED_COPY && direct != 0) - 5'(pop) < 5'd16;
  end

  assign trailer_parts = (wrapper_q == WRAP_GZIP) ? 2'd2 : (wrapper_q == WRAP_ZLIB) ? 2'd1 : 2'd0;
  assign select_fixed = header_step && header_ok && window[2:1] == 2'd1 && fixed_cached;

  always_comb begin
    // The steps are exclusive, so their counts are ORed. The shift is below
    // 32, so code length code lengths over 31 bits are consumed in two
    // cycles, the second one in the table build.
    aux_shift = ({5{header_step && header_ok}} & header_need) |
                ({5{cl_bulk_go}} & (cl_lengths_bits[6:5] != 0 ? 5'd31 : cl_lengths_bits[4:0])) |
                ({5{state == S_CL_BUILD}} & cl_rest) |
                ({5{cl_go}} & 5'(cl_need)) |
                ({5{state == S_STORED_ALIGN || state == S_END || state == S_TRAILER}} & 5'(align_bits));
    // aux_shift is zero in every cycle in which a table is used
    shift_next = aux_shift | (lit_entry[4:0] & {5{consume_table[0]}}) | (dist_entry[4:0] & {5{consume_table[1]}}) |
                 (long_entry[4:0] & {5{consume_table[2]}});
  end

  // BYTE STEPS
  // The bytes that the next cycle consumes, from next values only. A stored
  // byte passes once it is in the window, up to 8 a cycle.
  // The beat of this cycle only picks between two counts worked out beside it.
  function automatic logic [3:0] copy_bytes(input logic [15:0] left, input logic [4:0] base, input logic [3:0] beat_bytes,
                                           input logic taken, input logic room_next);
    logic [4:0] with_beat;
    logic [3:0] bytes, held_before, held_after;
    with_beat = base + 5'(beat_bytes);
    held_before = (base > 5'd8) ? 4'd8 : base[3:0];
    held_after = (with_beat > 5'd8) ? 4'd8 : with_beat[3:0];
    bytes = taken ? held_after : held_before;
    if (left[15:3] == 0 && bytes > left[3:0]) bytes = left[3:0];
    return room_next ? bytes : 4'd0;
  endfunction

  always_comb begin
    direct_next = '0;
    case (state)
      S_STORED_ALIGN: if (stored_go) direct_next = 4'd4;
      S_STORED_LENGTH:
        if (stored_length_q != 0 && stored_ok)
          direct_next = copy_bytes(stored_length_q, stored_base, in_bytes, take, copy_room_next);
      S_STORED_COPY:
        if (stored_after != 0) direct_next = copy_bytes(stored_after, copy_base, in_bytes, take, copy_room_next);
      S_END: if (!fifo_count[4] && trailer_parts != 0 && avail_next_32) direct_next = 4'd4;
      S_TRAILER: if (trailer_parts != 0 && avail_next_32) direct_next = 4'd4;
      S_TRAILER_BYTES:
        if (direct == 0 ? avail_32 : (trailer_part + 2'd1 != trailer_parts && avail >= 8'd64)) direct_next = 4'd4;
      default: ;
    endcase
    if (rst || flush || stream_start || stored_failed) direct_next = '0;
  end

  // STAGE: TOKEN FROM THE REGISTERED ENTRY
  // In a commit cycle aligned starts at the entry's first bit, so the extra
  // bits are taken from it at the entry's offsets.
  logic        push;
  logic [TOKEN_BITS-1:0] push_token;
  logic [4:0]  extra_offset;
  logic [3:0]  extra_bits;
  logic [12:0] extra_value;
  logic [12:0] extra_field;          // the 13 bits at extra_offset
  logic [4:0]  pair_dsym;
  logic [15:0] distance;
  logic [15:0] distance_start;       // the distance without its extra bits
  logic [15:0] produced;             // stream output, saturated at 32,768
  logic [16:0] distance_room;        // output so far less distance_start
  logic        beyond;               // the distance reaches past the output so far
  logic [8:0]  length;
  logic        entry_token;
  logic        end_token;

  function automatic logic [3:0] distance_extra(input logic [4:0] dsym);
    if (dsym < 5'd4) return 4'd0;
    return 4'((dsym - 5'd2) >> 1);
  endfunction

  function automatic logic [15:0] distance_base(input logic [4:0] dsym);
    if (dsym < 5'd4) return 16'(dsym) + 16'd1;
    return ((16'd2 + 16'(dsym[0])) << distance_extra(dsym)) + 16'd1;
  endfunction

  always_comb begin
    pair_dsym = entry[21:17];
    if (dist_format) begin
      extra_offset = 5'(entry[15:12]);
      extra_bits = entry[11:8];
    end else if (is_pair) begin
      extra_offset = entry[26:22];
      extra_bits = distance_extra(pair_dsym);
    end else begin
      extra_offset = entry[25:21];
      extra_bits = entry[20:17];
    end
  end

  decode_shift #(.WIDTH(13)) extra_shift (.data(aligned[43:0]), .shift(extra_offset), .result(extra_field));

  always_comb begin
    // the mask is a compare a bit, not a subtraction
    for (int i = 0; i < 13; i++) extra_value[i] = extra_field[i] && 4'(i) < extra_bits;
    length = entry[16:8] + 9'(extra_value);
    distance_start = dist_format ? 16'(entry[30:16]) + 16'd1 : distance_base(pair_dsym);
    distance = distance_start + 16'(extra_value);

    // The check compares the extra bits with the room left, so that it runs
    // beside the distance sum rather than after it.
    distance_room = {1'b0, produced} - {1'b0, distance_start};
    beyond = distance_room[16] || 17'(extra_value) > distance_room;

    entry_token = stage && !too_far && (is_lit || is_pair || is_dist);
    end_token = (stage && !too_far && is_eob && final_block) || (state == S_END && !fifo_count[4]);

    push_token = '0;
    if (state == S_STORED_COPY) begin
      // bytes past the count are not cleared, since the copier and framing ignore them
      push_token = {buffer[63:0], direct, TK_LITS};
    end else if (end_token) begin
      push_token[1:0] = TK_END;
    end else if (is_dist) begin
      push_token[1:0] = TK_MATCH;
      push_token[14:6] = pending_length;
      push_token[37:22] = distance;
    end else if (is_pair) begin
      push_token[1:0] = TK_MATCH;
      push_token[14:6] = entry[16:8];
      push_token[37:22] = distance;
    end else begin
      push_token[1:0] = TK_LITS;
      push_token[5:2] = {2'b00, entry[9:8]};
      push_token[29:6] = entry[33:10];
    end
    push = entry_token || end_token || (state == S_STORED_COPY && direct != 0);
  end

  // OUTPUT COUNT
  // A match that reaches past the stream's output so far stops the core a
  // cycle after its commit. The copier would find it later, after more input
  // had been consumed, so the core keeps the bytes after the match's last bit
  // in far_leftover for bytes_in.
  logic [15:0] produced_next;
  logic [8:0]  token_bytes;
  logic        token_match;
  logic [4:0]  far_leftover;

  always_comb begin
    token_match = push_token[1:0] == TK_MATCH;
    case (push_token[1:0])
      TK_LITS:  token_bytes = 9'(push_token[5:2]);
      TK_MATCH: token_bytes = push_token[14:6];
      default:  token_bytes = '0;
    endcase
    produced_next = produced + 16'(token_bytes);
    if (produced_next > 16'd32768) produced_next = 16'd32768;
  end

  always_ff @(posedge clk) begin
    too_far <= entry_token && (is_dist || is_pair) && beyond;
    if (push) produced <= produced_next;
    if (push && token_match && !too_far && state != S_ERROR)
      far_leftover <= 5'((have - 8'(total)) >> 3) + 5'(take_bytes);
    else if (take)
      far_leftover <= far_leftover + 5'(in_bytes);
    if (rst || stream_start) produced <= '0;
    else if (ctx_request.load) produced <= ctx_request.state.produced;
    if (rst || flush || stream_start) too_far <= 1'b0;
  end

  // TOKEN FIFO
  logic [TOKEN_BITS-1:0] fifo [TOKEN_FIFO_DEPTH];
  logic [3:0]  fifo_write, fifo_read;

  always_ff @(posedge clk) begin
    if (push) fifo[fifo_write] <= push_token;
  end

  assign tok_valid = fifo_count != 0;
  assign tok = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (rst || flush || stream_start) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) fifo_write <= fifo_write + 4'd1;
      if (pop) fifo_read <= fifo_read + 4'd1;
      // push is late in the cycle, so it only picks between sums
      case ({push, pop})
        2'b10:   fifo_count <= fifo_count + 5'd1;
        2'b01:   fifo_count <= fifo_count - 5'd1;
        default: ;
      endcase
    end
  end

  // MAIN SEQUENCE
  logic        hungry;
  logic        starved_q;
  logic        fixed_hit;
  logic        build_fixed_q;

  always_comb begin
    fail = 1'b0;
    fail_code = ERR_OK;
    hungry = 1'b0;
    // A bad header or stored length is registered and fails the job in the
    // next cycle, to keep the window compares off the state and error
    // registers. A failed stored length moves on with no bytes meanwhile.
    if (header_step) hungry = !header_ok;
    if (header_failed) begin
      fail = 1'b1;
      fail_code = header_code;
    end
    if (stored_failed) begin
      fail = 1'b1;
      fail_code = ERR_BAD_STORED_LEN;
    end
    case (state)
      S_CL_LENGTHS: hungry = !cl_bulk_go;
      S_CL_BUILD:
        if (cl_step == 4'd7 && !cl_empty && cl_running + 11'(cl_longest_count) != 11'd128) begin
          fail = 1'b1;
          fail_code = ERR_BAD_CL_SET;
        end
      S_CL_SYMBOLS: begin
        hungry = !cl_go && !cl_fit_q && !header_full && cl_need > cl_valid && avail == 8'(cl_valid);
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
        hungry = wait_next || long_wait_next;
        if (stage && is_err) begin
          fail = 1'b1;
          fail_code = dist_format ? ERR_BAD_DIST_CODE : ERR_BAD_LITLEN_CODE;
        end
      end
      S_STORED_ALIGN: hungry = !stored_go;
      S_STORED_COPY: hungry = direct == 0 && avail[7:3] == 0;
      S_TRAILER_BYTES: hungry = direct == 0 && !avail_32;
      default: ;
    endcase
    // zlib stops at the match, ahead of anything decoded after it
    if (too_far && state != S_ERROR) begin
      fail = 1'b1;
      fail_code = ERR_DIST_TOO_FAR;
    end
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
    check_valid <= 1'b0;
    header_full <= 1'b0;
    repeat_bad <= 1'b0;

    // bit buffer
    buffer <= dropped;
    buffer_count <= count_next;
    for (int j = 0; j <= TAKE_LIMIT; j++) count_is[j] <= count_next == 5'(j);
    beat_room <= count_next <= 5'(TAKE_LIMIT);
    aligned <= aligned_next;
    have <= have_next;
    bit_offset <= step[2:0];
    shift <= shift_next;
    direct <= direct_next;
    avail_before <= avail;
    final_before <= input_final;

    // lookups
    fast_commit <= read && fast;
    testing <= read && !fast;
    // the token rule for the next cycle, queued tokens plus this read below 16
    read_ok <= !wait_next && !long_wait_next && !(in_decode && testing && !fit) &&
               (fifo_count < 5'd14 || (fifo_count == 5'd14 && !(push && read && !pop)) ||
                (fifo_count == 5'd15 && 2'(push) + 2'(read) <= 2'(pop)) ||
                (fifo_count == 5'd16 && pop && !push && !read));
    if (read) begin
      entry <= ({36{table_now[0]}} & lit_entry) | ({36{table_now[1]}} & dist_entry) |
               ({36{table_now[2]}} & long_entry);
      entry_table <= table_now;
      dist_format <= table_now[1] || (table_now[2] && long_from_dist);
      lookup_bits <= lookup_bits_next;
      bits_ge9 <= lookup_bits_next >= 8'd9;
      bits_ge31 <= lookup_bits_next >= 8'd31;
      lookup_final <= final_before;
    end

    // The lookup read next, and whether the window of this cycle makes it fast
    pending <= 1'b0;
    fast <= avail >= 8'(FAST_BITS);
    if (state == S_DECODE)
      if (lookup_now && !read) begin
        pending <= 1'b1;
        lookup_table <= table_now;
      end else if (!read && testing && fit) begin
        fast <= avail - 8'(total) >= 8'(FAST_BITS);
        if (!is_eob && !is_err) pending <= 1'b1;
        lookup_table <= is_sub ? LONG : is_len ? DIST : ROOT;
      end else if (!read && testing) begin
        // a long entry that fails is looked up again from its root entry
        pending <= 1'b1;
        lookup_table <= entry_table[2] ? (long_from_dist ? DIST : ROOT) : entry_table;
      end else if (!read && fast_commit) begin
        pending <= is_sub;
        lookup_table <= LONG;
      end else if (!read) begin
        pending <= 1'b1;
        lookup_table <= pending_distance ? DIST : ROOT;
      end

    if (stage) begin
      if (is_len) begin
        pending_length <= length;
        pending_distance <= 1'b1;
      end
      if (is_dist) pending_distance <= 1'b0;
      if (is_sub) begin
        long_from_dist <= entry_table[1];
        long_width <= entry[21:18];
      end
    end
    waiting <= wait_next;
    long_waiting <= long_wait_next;
    wait_bits <= wait_bits_next;
    took_before <= take;
    took_twice <= took_before;
    if (state == S_DECODE && testing && !fit) index_wait <= total_fits;

    starved_q <= hungry && !take;
    cl_fit_q <= state == S_CL_SYMBOLS && !cl_go && (cl_fit_q || cl_need <= cl_valid);

    // cl_bits follows the window, a symbol on when one commits
    if (cl_go) begin
      cl_bits <= cl_bits_next;
      cl_valid <= (avail >= 8'd28 || (!cl_spare[7] && cl_spare >= 8'(cl_need))) ? 4'd14 : 4'(avail - 8'(cl_need));
    end else begin
      cl_bits <= cl_bits_next;
      cl_valid <= (avail >= 8'd14) ? 4'd14 : avail[3:0];
    end

    header_failed <= header_step && header_ok && header_bad;
    stored_failed <= state == S_STORED_LENGTH && !stored_ok;
    stored_header_q <= stored_header;
    header_code <= (window[2:1] == 2'd3) ? ERR_BAD_BLOCK_TYPE : ERR_TOO_MANY_SYMBOLS;
    if (header_step && header_ok && !header_bad) begin
      final_block <= window[0];
      block_fixed <= window[2:1] == 2'd1;
      case (window[2:1])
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
          litlen_codes <= 9'd257 + 9'(window[7:3]);
          dist_codes <= 6'd1 + 6'(window[12:8]);
          cl_codes <= 5'd4 + 5'(window[16:13]);
          cl_lengths_bits <= 7'd12 + 7'(window[16:13]) + {2'b00, window[16:13], 1'b0};
          header_start <= 1'b1;
          state <= S_CL_LENGTHS;
        end
      endcase
    end else if (header_step && state == S_DECODE) begin
      state <= S_HEADER;
    end

    case (state)
      S_CL_LENGTHS:
        if (cl_bulk_go) begin
          cl_rest <= (cl_lengths_bits[6:5] != 0) ? 5'(cl_lengths_bits - 7'd31) : 5'd0;
          for (int i = 0; i < 19; i++)
            cl_length[CL_ORDER[i]] <= (5'(i) < cl_codes) ? cl_bulk[3*i +: 3] : 3'd0;
          cl_step <= '0;
          state <= S_CL_BUILD;
        end

      S_CL_BUILD: begin
        cl_step <= cl_step + 4'd1;
        cl_rest <= '0;
        cl_of_length <= cl_of_next;
        cl_rank <= cl_rank_next;
        cl_length_count <= cl_count_next;
        if (cl_step == 0) begin
          for (int s = 16; s < 19; s++) cl_total[s] <= 4'(cl_length[s]) + cl_extra(s);
          cl_longest_count <= 5'($countones(cl_is_longest));
          for (int s = 0; s < 19; s++)
            for (int i = 0; i < 7; i++) cl_mask[s][i] <= 3'(i) < cl_length[s];
          cl_empty <= cl_length == '0;
          cl_running <= '0;
        end else begin
          for (int s = 0; s < 19; s++)
            if (cl_of_length[s]) cl_code[s] <= 7'(cl_running) + 7'(cl_rank[s] << (3'd7 - cl_build_length));
          cl_running <= cl_running + (11'(cl_length_count) << (3'd7 - cl_build_length));
          cl_limit[cl_build_length] <= 8'(cl_running + (11'(cl_length_count) << (3'd7 - cl_build_length)));
        end
        if (cl_step == 4'd7) begin
          if (!resume_symbols) begin
            have_lengths <= '0;
            remaining <= 9'(litlen_codes) + 9'(dist_codes);
            last_length <= '0;
          end
          resume_symbols <= 1'b0;
          state <= S_CL_SYMBOLS;
        end
      end

      S_CL_SYMBOLS: begin
        // the repeat and header-complete checks are registered, one cycle after the symbol
        if (cl_go) begin
          run_valid <= 1'b1;
          run_value <= repeat_value;
          run_count <= repeat_count;
          run_position <= have_lengths;
          have_lengths <= have_lengths + 9'(repeat_count);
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
        if (stage && is_eob && final_block) begin
          state <= (trailer_parts == 0) ? S_DONE : S_TRAILER;
          if (trailer_parts == 0) accepting <= 1'b0;
        end else if (stage && is_eob && testing) begin
          state <= S_HEADER;
        end

      // The alignment step waits for LEN and NLEN, so that the length is
      // read in the cycle after it, as the model counts the two.
      S_STORED_ALIGN: if (stored_go) state <= S_STORED_LENGTH;

      // The alignment cycle saw LEN and NLEN in the window, so this one
      // always takes them.
      S_STORED_LENGTH: begin
        stored_left <= stored_length_q;
        if (stored_length_q == 0 && stored_ok) state <= final_block ? S_END : S_HEADER;
        else state <= S_STORED_COPY;
      end

      S_STORED_COPY:
        if (direct != 0) begin
          stored_left <= stored_after;
          if (stored_after == 0) state <= final_block ? S_END : S_HEADER;
        end

      // A stored final block pushes END here, a coded one in its EOB's commit cycle.
      S_END:
        if (!fifo_count[4]) begin
          trailer_part <= '0;
          trailer <= '0;
          state <= (trailer_parts == 0) ? S_DONE : S_TRAILER_BYTES;
          if (trailer_parts == 0) accepting <= 1'b0;
        end

      S_TRAILER: begin
        trailer_part <= '0;
        trailer <= '0;
        state <= (trailer_parts == 0) ? S_DONE : S_TRAILER_BYTES;
        if (trailer_parts == 0) accepting <= 1'b0;
      end

      S_TRAILER_BYTES:
        if (direct != 0) begin
          trailer[32*trailer_part +: 32] <= window[31:0];
          trailer_part <= trailer_part + 2'd1;
          if (trailer_part == 2'd0) check_valid <= 1'b1;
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
      buffer <= '0;
      buffer_count <= '0;
      count_is <= (TAKE_LIMIT + 1)'(1);
      beat_room <= 1'b1;
      aligned <= '0;
      have <= '0;
      shift <= '0;
      direct <= '0;
      bit_offset <= '0;
      read_ok <= 1'b1;
      fast_commit <= 1'b0;
      testing <= 1'b0;
      pending <= 1'b0;
      pending_distance <= 1'b0;
      waiting <= 1'b0;
      long_waiting <= 1'b0;
      cl_fit_q <= 1'b0;
      header_failed <= 1'b0;
      stored_failed <= 1'b0;
      error_code <= ERR_OK;
      starved_q <= 1'b0;
      final_block <= 1'b0;
      header_full <= 1'b0;
      repeat_bad <= 1'b0;
      resume_pending <= 1'b0;
      resume_symbols <= 1'b0;
    end
    if (stream_start) wrapper_q <= wrapper;

    // CONTEXT LOAD
    // The state of a cut is loaded while the engine holds the core in
    // S_IDLE, and the core resumes once the engine lets go, after the
    // tables are rebuilt. The residue's last bit ends a byte, so bit A sits
    // at the offset that makes the residue end on a byte boundary.
    if (ctx_request.load) begin
      buffer <= (8*BUFFER_BYTES)'(load_residue) << load_offset;
      buffer_count <= load_count;
      for (int j = 0; j <= TAKE_LIMIT; j++) count_is[j] <= load_count == 5'(j);
      beat_room <= load_count <= 5'(TAKE_LIMIT);
      aligned <= load_residue;
      have <= load_bits;
      shift <= '0;
      direct <= '0;
      bit_offset <= load_offset;
      final_block <= ctx_request.state.final_block;
      block_fixed <= ctx_request.state.block == context_pkg::BLOCK_FIXED;
      stored_left <= ctx_request.state.stored_left;
      pending_length <= ctx_request.state.pending_length;
      pending_distance <= ctx_request.state.pending_distance;
      litlen_codes <= ctx_request.state.litlen_codes;
      dist_codes <= ctx_request.state.dist_codes;
      cl_codes <= ctx_request.state.cl_codes;
      cl_lengths_bits <= {1'b0, ctx_request.state.cl_codes, 1'b0} + 7'(ctx_request.state.cl_codes);
      cl_length <= ctx_request.state.cl_lengths;
      cl_rest <= '0;
      have_lengths <= ctx_request.state.lengths_done;
      remaining <= 9'(ctx_request.state.litlen_codes) + 9'(ctx_request.state.dist_codes) -
                   ctx_request.state.lengths_done;
      last_length <= ctx_request.state.last_length;
      trailer_part <= ctx_request.state.trailer_part;
      trailer <= ctx_request.state.trailer;
      wrapper_q <= ctx_request.state.wrapper;
      resume_pending <= 1'b1;
      resume_symbols <= ctx_request.state.block == context_pkg::BLOCK_CL_SYMBOLS;
    end

    if (resume_pending && !ctx_hold && !ctx_request.load) begin
      resume_pending <= 1'b0;
      state <= resume_state;
      accepting <= resume_state != S_DONE;
      cl_step <= '0;
    end
  end

  // CONTEXT STATE
  // At a cut the core waits for input with nothing consumed in flight, so
  // the residue is the window's bits from A.
  localparam int RESIDUE_BITS = $bits(ctx_response.state.residue);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && ctx_hold && !resume_pending && !(state inside {S_IDLE, S_DONE, S_ERROR}))
      assert (avail <= 8'(ALIGNED_BITS)) else $error("decode core held with %0d bits, more than a residue holds", avail);
`endif


  assign load_residue = ctx_request.state.residue[ALIGNED_BITS-1:0];
  assign load_bits    = ctx_request.state.residue_bits;
  assign load_offset  = 3'd0 - load_bits[2:0];
  assign load_count   = 5'((load_bits + 8'(load_offset)) >> 3);

  always_comb begin
    case (ctx_request.state.block)
      context_pkg::BLOCK_HEADER:     resume_state = S_HEADER;
      context_pkg::BLOCK_CL_LENGTHS: resume_state = S_CL_LENGTHS;
      context_pkg::BLOCK_CL_SYMBOLS: resume_state = S_CL_BUILD;
      context_pkg::BLOCK_DYNAMIC,
      context_pkg::BLOCK_FIXED:      resume_state = S_DECODE;
      context_pkg::BLOCK_STORED_LEN: resume_state = S_STORED_ALIGN;
      context_pkg::BLOCK_STORED:     resume_state = S_STORED_COPY;
      context_pkg::BLOCK_TRAILER:    resume_state = S_TRAILER_BYTES;
      default:                       resume_state = S_DONE;
    endcase

    case (state)
      S_HEADER:                         block_now = context_pkg::BLOCK_HEADER;
      S_CL_LENGTHS:                     block_now = context_pkg::BLOCK_CL_LENGTHS;
      S_CL_SYMBOLS:                     block_now = context_pkg::BLOCK_CL_SYMBOLS;
      S_DECODE:                         block_now = block_fixed ? context_pkg::BLOCK_FIXED :
                                                                  context_pkg::BLOCK_DYNAMIC;
      S_STORED_ALIGN, S_STORED_LENGTH:  block_now = context_pkg::BLOCK_STORED_LEN;
      S_STORED_COPY:                    block_now = context_pkg::BLOCK_STORED;
      S_END, S_TRAILER, S_TRAILER_BYTES: block_now = context_pkg::BLOCK_TRAILER;
      default:                          block_now = context_pkg::BLOCK_DONE;
    endcase
  end

  always_comb begin
    ctx_response = '0;
    ctx_response.state.residue          = RESIDUE_BITS'(aligned >> shift);
    ctx_response.state.residue_bits     = avail;
    ctx_response.state.block            = block_now;
    ctx_response.state.final_block      = final_block;
    ctx_response.state.stored_left      = stored_left;
    ctx_response.state.pending_length   = pending_length;
    ctx_response.state.pending_distance = pending_distance;
    ctx_response.state.litlen_codes     = litlen_codes;
    ctx_response.state.dist_codes       = dist_codes;
    ctx_response.state.cl_codes         = cl_codes;
    ctx_response.state.cl_lengths       = cl_length;
    ctx_response.state.lengths_done     = have_lengths;
    ctx_response.state.last_length      = last_length;
    ctx_response.state.lit_runs         = lit_runs;
    ctx_response.state.dist_runs        = dist_runs;
    ctx_response.state.trailer_part     = trailer_part;
    ctx_response.state.trailer          = trailer;
    ctx_response.state.produced         = produced;
    ctx_response.state.wrapper          = wrapper_q;
    ctx_response.state.fixed_cached     = fixed_cached;
    ctx_response.run_data               = context_run;
    ctx_response.build_ready            = builder_ready;
  end

`ifndef SYNTHESIS
  // consume joins shift and direct without an adder
  always_ff @(posedge clk)
    if (!rst && direct != 0) assert (shift < 5'd8) else $error("direct bytes with a shift of %0d", shift);
  // use_table as the lookup rules give it
  always_ff @(posedge clk)
    if (!rst)
      for (int t = 0; t < 3; t++)
        assert (use_table[t] == (in_decode && ((read_ok && fast && table_now[t] && lookup_now) || (testing && entry_table[t]))))
          else $error("use_table differs from the lookup rules");

  // the one-hot pick of cl_bits follows cl_need
  always_ff @(posedge clk)
    if (!rst && state == S_CL_SYMBOLS)
      assert (cl_bits_next == 14'(window >> (cl_go ? cl_need : 4'd0))) else $error("cl_bits pick differs from cl_need");

  // avail_32 stands for four whole buffer bytes after the alignment bits
  always_ff @(posedge clk)
    if (!rst && (state == S_STORED_ALIGN || state == S_END || state == S_TRAILER)) begin
      assert (direct == 0) else $error("byte step running in state %0d", state);
      assert (avail_32 == (buffer_count >= 5'd4 + 5'(step[6:3]) + 5'(step[2:0] != 3'd0)))
        else $error("avail_32 differs from the buffer byte count");
    end
`endif

  assign done = state == S_DONE;
  assign leftover_bytes = (state == S_ERROR && error_code == ERR_DIST_TOO_FAR) ? far_leftover :
                          (state == S_DONE || state == S_ERROR || check_valid) ? 5'(avail >> 3) : 5'd0;
  assign error_valid = state == S_ERROR;

endmodule
