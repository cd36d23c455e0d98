// Table builder that fills one decode table set from code lengths while the decoder reads the other.
module table_builder
  import hi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // CODE LENGTHS FROM THE HEADER
  input  logic        header_start,     // HLIT and HDIST known, clears the length store
  input  logic [8:0]  litlen_codes,     // HLIT + 257
  input  logic [5:0]  dist_codes,       // HDIST + 1
  input  logic        run_valid,
  input  logic [3:0]  run_value,
  input  logic [7:0]  run_count,        // 1 to 138
  input  logic [8:0]  run_position,     // first symbol, lit/len and distance lengths in one sequence

  // BUILD CONTROL
  input  logic        build_dynamic,    // first build cycle
  input  logic        build_fixed,
  input  logic        select_fixed,     // fixed block header, lookups move to the set holding the fixed code
  input  logic        abort,            // stops a build and forgets both fixed marks
  output logic        ready,            // last build cycle, addresses from the next cycle read the new set
  output logic        set_error,        // pulse, code lengths rejected
  output logic [7:0]  set_error_code,
  output logic        fixed_cached,     // either set holds the fixed code

  // LOOKUP PORTS
  input  logic [8:0]  lit_addr,
  input  logic [8:0]  dist_addr,
  input  logic [8:0]  long_addr,
  output logic [35:0] lit_entry,
  output logic [35:0] dist_entry,
  output logic [35:0] long_entry,

  // RUN LISTS FOR A CONTEXT SAVE
  input  logic [9:0]  context_address,  // literal/length runs from 0, distance runs from 512
  output logic [11:0] context_run,      // {value, count} a cycle later, while idle
  output logic [8:0]  lit_runs,
  output logic [5:0]  dist_runs
);

  localparam int FILL      = 512;      // root entries of each table, one a cycle
  localparam int FILL_LAST = FILL + 5;  // fill cycle of the last root write

  // Distance sub-tables start at a fixed address, above the largest lit/len
  // layout (340 entries) and below the largest distance one (80).
  localparam logic [8:0] DIST_LONG_BASE = 9'd432;

  // RFC 1951 TABLES
  function automatic logic [8:0] length_base(input logic [4:0] index);
    case (index)
      5'd0: return 9'd3;     5'd1: return 9'd4;     5'd2: return 9'd5;     5'd3: return 9'd6;
      5'd4: return 9'd7;     5'd5: return 9'd8;     5'd6: return 9'd9;     5'd7: return 9'd10;
      5'd8: return 9'd11;    5'd9: return 9'd13;    5'd10: return 9'd15;   5'd11: return 9'd17;
      5'd12: return 9'd19;   5'd13: return 9'd23;   5'd14: return 9'd27;   5'd15: return 9'd31;
      5'd16: return 9'd35;   5'd17: return 9'd43;   5'd18: return 9'd51;   5'd19: return 9'd59;
      5'd20: return 9'd67;   5'd21: return 9'd83;   5'd22: return 9'd99;   5'd23: return 9'd115;
      5'd24: return 9'd131;  5'd25: return 9'd163;  5'd26: return 9'd195;  5'd27: return 9'd227;
      default: return 9'd258;
    endcase
  endfunction

  function automatic logic [3:0] length_extra(input logic [4:0] index);
    if (index < 5'd8 || index == 5'd28) return 4'd0;
    return 4'((index - 5'd4) >> 2);
  endfunction

  function automatic logic [3:0] distance_extra(input logic [4:0] dsym);
    if (dsym < 5'd4) return 4'd0;
    return 4'((dsym - 5'd2) >> 1);
  endfunction

  // Distance base minus one, as the distance entry stores it.
  function automatic logic [14:0] distance_base(input logic [4:0] dsym);
    logic [3:0]  extra;
    extra = distance_extra(dsym);
    if (dsym < 5'd4) return 15'(dsym);
    return (15'd2 + 15'(dsym[0])) << extra;
  endfunction

  function automatic logic [3:0] fixed_length(input logic [8:0] symbol);
    if (symbol < 9'd144) return 4'd8;
    if (symbol < 9'd256) return 4'd9;
    if (symbol < 9'd280) return 4'd7;
    return 4'd8;
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) reverse9[i] = value[8-i];
  endfunction

  function automatic logic [5:0] reverse_low(input logic [5:0] value, input logic [2:0] width);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 6; i++)
      if (3'(i) < width) result[i] = value[width - 3'(i) - 3'd1];
    return result;
  endfunction

  // ENTRY FORMATS
  function automatic logic [35:0] make_simple(input logic [2:0] kind, input logic [4:0] total);
    return {28'd0, kind, total};
  endfunction

  function automatic logic [35:0] make_sub(input logic [9:0] base, input logic [3:0] width);
    return {14'd0, width, base, EK_SUB, 5'd0};
  endfunction

  function automatic logic [35:0] make_len(input logic [8:0] symbol, input logic [3:0] code_length);
    logic [4:0] index;
    logic [3:0] extra;
    index = 5'(symbol - 9'd257);
    extra = length_extra(index);
    return {10'd0, 5'(code_length), extra, length_base(index), EK_LEN, 5'(code_length) + 5'(extra)};
  endfunction

  function automatic logic [35:0] make_dist(input logic [4:0] dsym, input logic [3:0] code_length);
    logic [3:0] extra;
    extra = distance_extra(dsym);
    if (dsym > 5'd29) return make_simple(EK_ERR, 5'(code_length));
    return {5'd0, distance_base(dsym), code_length, extra, EK_DIST, 5'(code_length) + 5'(extra)};
  endfunction

  function automatic logic [35:0] make_long_litlen(input logic [8:0] symbol, input logic [3:0] code_length);
    if (symbol < 9'd256) return {2'd0, 16'd0, symbol[7:0], 2'd1, EK_LIT, 5'(code_length)};
    if (symbol == 9'd256) return make_simple(EK_EOB, 5'(code_length));
    if (symbol > 9'd285) return make_simple(EK_ERR, 5'(code_length));
    return make_len(symbol, code_length);
  endfunction

  // CANONICAL DECODE
  // The first code of an MSB-first value `bits` with `known` valid bits, by
  // comparing each length's prefix with the end of that length's codes.
  // Callers that can never match the longest lengths pass those limits as
  // zero, which removes their compares. In an accepted set a prefix below
  // its limit stays below at every longer length, so the lengths that match
  // are contiguous and the shortest is found without a priority chain.
  typedef struct packed {
    logic       hit;
    logic [3:0] length;
    logic [8:0] code;
  } match_t;

  function automatic match_t first_code9(input logic [8:0] bits, input logic [3:0] known,
                                         input logic [9:1][9:0] limit);
    match_t m;
    logic [9:0] below;
    // Each compare is l + 1 bits wide, as a limit never exceeds 2^l.
    below[0] = 1'b0;
    for (int l = 1; l <= 9; l++)
      below[l] = 4'(l) <= known && {1'b0, bits >> (9 - l)} < (limit[l] & 10'((11'd1 << (l + 1)) - 11'd1));
    m.hit = |below;
    m.length = '0;
    m.code = '0;
    for (int l = 1; l <= 9; l++)
      if (below[l] && !below[l - 1]) begin
        m.length |= 4'(l);
        m.code |= bits >> (9 - l);
      end
    return m;
  endfunction

  // STATE
  typedef enum logic [2:0] {B_IDLE, B_SETUP, B_SORT, B_FILL, B_DONE} build_state_t;
  build_state_t state;
  logic        read_set;
  logic        lookup_set;
  logic        fixed_set;
  logic [1:0]  fixed_held;             // each set's mark that it holds the fixed code

  logic [8:0]  litlen_count;
  logic [5:0]  dist_count;
  logic [15:1] lit_seen, dist_seen;     // length has a count in the store
  logic [3:0]  eob_length;

  // LENGTH STORE
  // Lit/len and distance runs are listed apart, each in the upper half of
  // its sorted-symbol EBR, and a run across the boundary goes into both.
  logic [8:0]  run_write;
  logic [5:0]  dist_run_write;
  logic [9:0]  run_end;
  logic [8:0]  lit_run_count;
  logic [7:0]  dist_run_count;
  logic [8:0]  lit_room;          // lit/len lengths left from the run's first symbol
  logic        run_in_lit;        // the run starts among the lit/len lengths
  logic        run_in_dist;       // it has distance lengths

  // The split is decided by two compares side by side, so the stores' enables
  // never wait on a count.
  always_comb begin
    run_end = {1'b0, run_position} + 10'(run_count);
    lit_room = litlen_count - run_position;
    run_in_lit = run_position < litlen_count;
    run_in_dist = !run_in_lit || 9'(run_count) > lit_room;
    lit_run_count = !run_in_lit ? 9'd0 : run_in_dist ? lit_room : 9'(run_count);
    dist_run_count = !run_in_lit ? run_count : run_in_dist ? run_count - lit_room[7:0] : 8'd0;
  end

  // SETUP RESULTS
  logic [8:1][9:0]   lit_limit;    // only codes after the first of an entry are decoded
  logic [15:10][8:0] lit_prefix_low;
  logic [8:1][9:0]   dist_limit;     // only distance codes after a length code
  logic [15:10][8:0] dist_prefix_low;
  logic [3:0]        lit_short_first, dist_short_first;  // shortest length, if in the root
  logic [3:0]        lit_walk_first, dist_walk_first;    // shortest length beyond the root
  logic [14:0]       lit_walk_code, dist_walk_code;      // first long code
  logic [8:0]        lit_walk_position;
  logic [4:0]        dist_walk_position;

  logic [17:0] lit_code, dist_code;
  logic [9:0]  lit_position;
  logic [5:0]  dist_position;
  logic signed [17:0] lit_left, dist_left;
  logic        lit_over, dist_over;
  logic [3:0]  lit_max, dist_max;
  logic [3:0]  setup_length;

  // PER-LENGTH TABLES
  // LUT RAMs, written one length a cycle. The counts are held only for the
  // lengths marked seen, so clearing the seen marks clears the store, and
  // the fixed code's counts are constants selected with fixed_set.
  logic        setup_write;
  logic [8:0]  lit_count_stored, lit_count_now;
  logic [5:0]  dist_count_stored, dist_count_now;
  logic [8:0]  lit_count_run;      // the stored counts of a run's length, read apart from the setup's
  logic [5:0]  dist_count_run;
  logic [8:0]  lit_count_ram [16];
  logic [5:0]  dist_count_ram [16];
  logic [8:0]  lit_base [16];      // sorted index minus code
  logic [4:0]  dist_base [16];
  logic [8:0]  lit_end [16];       // sorted index after the length's last symbol
  logic [5:0]  dist_end [16];
  logic [3:0]  lit_next [16];      // next length with codes, 0 after the last
  logic [3:0]  dist_next [16];
  logic [8:0]  lit_cursor [16];
  logic [4:0]  dist_cursor [16];

  // SORTED SYMBOLS
  // Two EBRs hold the lit/len symbols in canonical order, one a word, and
  // the run lists in their upper halves. Port A only reads. Port B writes
  // during the header and the sort pass and reads during the fill. A run
  // word is its length value, its count and a mark for a count of one.
  logic        sort_write;
  logic [8:0]  sort_position;
  logic [8:0]  sort_symbol;
  logic [9:0]  sort_index;
  logic        run_store, dist_run_store;

  (* no_rw_check *) logic [12:0] sort_one [1024];
  (* no_rw_check *) logic [12:0] sort_two [1024];
  logic [9:0]  one_a_addr, one_b_addr, two_a_addr, two_b_addr;
  logic [12:0] one_a_data, one_b_value, two_a_data, two_b_value;
  logic [8:0]  one_b_data, two_b_data;

  always_ff @(posedge clk) begin
    one_a_data <= sort_one[one_a_addr];
    if (sort_write || run_store) sort_one[one_b_addr] <= one_b_value;
    one_b_data <= 9'(sort_one[one_b_addr]);
    two_a_data <= sort_two[two_a_addr];
    if (sort_write || dist_run_store) sort_two[two_b_addr] <= two_b_value;
    two_b_data <= 9'(sort_two[two_b_addr]);
  end

  // Distance symbols in canonical order, one LUT RAM copy for each reader.
  logic [4:0] dist_sorted_pair [32];
  logic [4:0] dist_sorted_root [32];
  logic [4:0] dist_sorted_walk [32];
  logic       dist_sort_write;
  logic [4:0] dist_sort_position;

  always_ff @(posedge clk) begin
    if (dist_sort_write) begin
      dist_sorted_pair[dist_sort_position] <= sort_index[4:0];
      dist_sorted_root[dist_sort_position] <= sort_index[4:0];
      dist_sorted_walk[dist_sort_position] <= sort_index[4:0];
    end
  end

  // SORT PASS SOURCES
  logic [8:0]  run_read;
  logic [8:0]  run_read_next;
  logic [7:0]  run_used;
  logic        run_advance;
  logic [12:0] run_word;
  logic [7:0]  run_count_held;     // count of the run on the pins, once registered
  logic        run_fresh;          // the run on the pins was read in this cycle for the first time
  logic [5:0]  dist_run_read;
  logic [5:0]  dist_run_read_next;
  logic [7:0]  dist_run_used;
  logic        dist_run_advance;
  logic [7:0]  dist_count_held;
  logic        dist_fresh;
  logic [3:0]  sort_length;
  logic [3:0]  dist_sort_length;
  logic        lit_sorting, dist_sorting;

  assign run_word         = one_a_data;
  assign lit_sorting      = state == B_SORT && sort_index < {1'b0, litlen_count};
  assign dist_sorting     = state == B_SORT && sort_index < {4'd0, dist_count};
  assign sort_length      = fixed_set ? fixed_length(sort_index[8:0]) : run_word[11:8];
  assign dist_sort_length = fixed_set ? 4'd5 : two_a_data[11:8];
  // The lit/len write is a cycle behind its length, so the run list read
  // and the cursor select are in separate cycles.
  logic        sort_pending;
  logic [3:0]  sort_pending_length;

  always_ff @(posedge clk) begin
    sort_pending <= lit_sorting && sort_length != 0;
    sort_pending_length <= sort_length;
    sort_symbol <= sort_index[8:0];
  end

  assign sort_write       = sort_pending;
  assign sort_position    = lit_cursor[sort_pending_length];
  assign run_store        = run_valid && run_in_lit;
  assign dist_run_store   = run_valid && run_in_dist;
  // The run list is read at the address of the run in use, and the next run
  // is read once it ends. A run that has just arrived on the pins ends at
  // once only with a count of one, so only its mark reaches the address.
  assign run_advance      = lit_sorting && !fixed_set &&
                            (run_fresh ? run_word[12] : run_used + 8'd1 == run_count_held);
  assign run_read_next    = (state != B_SORT) ? '0 : run_advance ? run_read + 9'd1 : run_read;
  assign dist_run_advance = dist_sorting && !fixed_set &&
                            (dist_fresh ? two_a_data[12] : dist_run_used + 8'd1 == dist_count_held);
  assign dist_run_read_next = (state != B_SORT) ? '0 : dist_run_advance ? dist_run_read + 6'd1 : dist_run_read;
  assign dist_sort_write  = dist_sorting && dist_sort_length != 0;
  assign dist_sort_position = dist_cursor[dist_sort_length];


  // LONG PREFIX WIDTHS
  // A sub-table is as wide as the longest code under its prefix. In a
  // complete code the first prefix of each length is at or after the first
  // prefix of every shorter length, so a walk over rising prefixes only has
  // to widen where some length starts. Sets that are not complete have no
  // long codes, because the setup check rejects them otherwise.
  logic [15:1] lit_present, dist_present;

  assign lit_present  = fixed_set ? 15'b000000111000000 : lit_seen;
  assign dist_present = fixed_set ? 15'b000000000010000 : dist_seen;

  function automatic logic [3:0] long_starts(input logic [8:0] prefix, input logic [15:10][8:0] low,
                                             input logic [15:1] present);
    long_starts = '0;
    for (int l = 10; l <= 15; l++)
      if (present[l] && prefix == low[l]) long_starts = 4'(l - 9);
  endfunction

  // FILL PIPELINE: LIT/LEN ROOT
  // One entry a cycle in code order. Six stages: first code and its sorted
  // index, second code, first symbol and third code, pair distance code,
  // sorted distance index, entry assembly.
  logic        fill_issue;
  logic [8:0]  fill_index;
  logic [9:0]  sub_running;

  logic [3:0]  root_starts;
  logic [3:0]  root_width;
  logic [3:0]  root_width_held;

  // The first code of a rising index changes only where that code ends,
  // and then to the next sorted symbol, so it is counted, not decoded.
  logic        first_hit;
  logic [3:0]  first_length;
  logic [8:0]  first_sorted;
  logic [3:0]  first_next_length;
  logic        first_ends;

  always_comb begin
    first_ends = &(fill_index | ~9'((10'd1 << (4'd9 - first_length)) - 10'd1));
    first_next_length = (lit_next[first_length] <= 4'd9) ? lit_next[first_length] : 4'd0;
    root_starts = long_starts(fill_index, lit_prefix_low, lit_present);
    root_width = (root_starts != 0) ? root_starts : root_width_held;
  end

  always_ff @(posedge clk) begin
    if (state != B_FILL) begin
      first_length <= lit_short_first;
      first_hit <= lit_short_first != 0;
      first_sorted <= '0;
      sub_running <= '0;
      root_width_held <= '0;
    end else if (fill_issue) begin
      if (first_hit && first_ends) begin
        first_sorted <= first_sorted + 9'd1;
        if (first_sorted + 9'd1 == lit_end[first_length]) begin
          first_length <= first_next_length;
          first_hit <= first_next_length != 0;
        end
      end
      root_width_held <= root_width;
      if (!first_hit && root_width != 0) sub_running <= sub_running + (10'd1 << root_width);
    end
  end

  // stage 1: first code, first sorted index
  logic        f1_valid;
  logic [8:0]  f1_index;
  logic        f1_hit;
  logic [3:0]  f1_length;
  logic [8:0]  f1_sorted;
  logic [9:0]  f1_sub_base;
  logic [3:0]  f1_sub_width;

  always_ff @(posedge clk) begin
    f1_valid <= fill_issue;
    f1_index <= fill_index;
    f1_hit <= first_hit;
    f1_length <= first_length;
    f1_sorted <= first_sorted;
    f1_sub_base <= sub_running;
    f1_sub_width <= root_width;
  end

  // stage 2: second code
  logic        f2_valid;
  logic [8:0]  f2_index;
  logic        f2_hit;
  logic [3:0]  f2_length;
  logic [9:0]  f2_sub_base;
  logic [3:0]  f2_sub_width;
  logic        f2_hit2;
  logic [3:0]  f2_length2;
  logic [7:0]  f2_code2;

  match_t      second;

  always_comb begin
    second = first_code9(f1_index << f1_length, 4'd9 - f1_length, {10'd0, lit_limit});
  end

  always_ff @(posedge clk) begin
    f2_valid <= f1_valid;
    f2_index <= f1_index;
    f2_hit <= f1_hit;
    f2_length <= f1_length;
    f2_sub_base <= f1_sub_base;
    f2_sub_width <= f1_sub_width;
    f2_hit2 <= second.hit;
    f2_length2 <= second.length;
    f2_code2 <= second.code[7:0];
  end

  // stage 3: first symbol, second sorted index, third code
  logic        f3_valid;
  logic [8:0]  f3_index;
  logic        f3_hit;
  logic [3:0]  f3_length;
  logic [8:0]  f3_symbol;
  logic [3:0]  f3_extra;
  logic [9:0]  f3_sub_base;
  logic [3:0]  f3_sub_width;
  logic        f3_hit2;
  logic [3:0]  f3_length2;
  logic        f3_hit3;
  logic [3:0]  f3_length3;
  logic [6:0]  f3_code3;

  match_t      third;
  logic [3:0]  used_two;
  logic [8:0]  second_sorted;
  logic [8:0]  first_symbol;

  always_comb begin
    second_sorted = lit_base[f2_length2] + 9'(f2_code2);
    first_symbol = one_a_data[8:0];
    used_two = f2_length + f2_length2;
    third = first_code9(f2_index << used_two, 4'd9 - used_two, {20'd0, lit_limit[7:1]});
  end

  always_ff @(posedge clk) begin
    f3_valid <= f2_valid;
    f3_index <= f2_index;
    f3_hit <= f2_hit;
    f3_length <= f2_length;
    f3_symbol <= first_symbol;
    f3_extra <= (first_symbol > 9'd256 && first_symbol < 9'd286) ? length_extra(5'(first_symbol - 9'd257)) : 4'd0;
    f3_sub_base <= f2_sub_base;
    f3_sub_width <= f2_sub_width;
    f3_hit2 <= f2_hit2;
    f3_length2 <= f2_length2;
    f3_hit3 <= third.hit;
    f3_length3 <= third.length;
    f3_code3 <= third.code[6:0];
  end

  // stage 4: second symbol, third sorted index, distance code of a pair
  logic        f4_valid;
  logic [8:0]  f4_index;
  logic        f4_hit;
  logic [3:0]  f4_length;
  logic [8:0]  f4_symbol;
  logic [9:0]  f4_sub_base;
  logic [3:0]  f4_sub_width;
  logic        f4_hit2;
  logic [3:0]  f4_length2;
  logic [8:0]  f4_symbol2;
  logic        f4_hit3;
  logic [3:0]  f4_length3;
  logic        f4_hit_dist;
  logic [3:0]  f4_dist_length;
  logic [4:0]  f4_dist_code;
  logic [4:0]  f4_extra_value;

  logic [8:0]  third_sorted;
  logic [4:0]  dist_start;
  match_t      pair_dist;

  always_comb begin
    third_sorted = lit_base[f3_length3] + 9'(f3_code3);
    dist_start = 5'(f3_length) + 5'(f3_extra);
    pair_dist = first_code9(f3_index << dist_start, (dist_start < 5'd9) ? 4'(5'd9 - dist_start) : 4'd0,
                            {10'd0, dist_limit});
  end

  always_ff @(posedge clk) begin
    f4_valid <= f3_valid;
    f4_index <= f3_index;
    f4_hit <= f3_hit;
    f4_length <= f3_length;
    f4_symbol <= f3_symbol;
    f4_sub_base <= f3_sub_base;
    f4_sub_width <= f3_sub_width;
    f4_hit2 <= f3_hit2;
    f4_length2 <= f3_length2;
    f4_symbol2 <= one_b_data;
    f4_hit3 <= f3_hit3;
    f4_length3 <= f3_length3;
    f4_hit_dist <= pair_dist.hit;
    f4_dist_length <= pair_dist.length;
    f4_dist_code <= pair_dist.code[4:0];
    f4_extra_value <= 5'((reverse9(f3_index) >> f3_length) & ((9'd1 << f3_extra) - 9'd1));
  end

  // stage 5: third symbol, sorted distance index
  logic        f5_valid;
  logic [8:0]  f5_index;
  logic        f5_hit;
  logic [3:0]  f5_length;
  logic [8:0]  f5_symbol;
  logic [9:0]  f5_sub_base;
  logic [3:0]  f5_sub_width;
  logic        f5_hit2;
  logic [3:0]  f5_length2;
  logic [8:0]  f5_symbol2;
  logic        f5_hit3;
  logic [3:0]  f5_length3;
  logic [8:0]  f5_symbol3;
  logic        f5_hit_dist;
  logic [3:0]  f5_dist_length;
  logic [4:0]  f5_dist_sorted;
  logic [4:0]  f5_extra_value;

  always_ff @(posedge clk) begin
    f5_valid <= f4_valid;
    f5_index <= f4_index;
    f5_hit <= f4_hit;
    f5_length <= f4_length;
    f5_symbol <= f4_symbol;
    f5_sub_base <= f4_sub_base;
    f5_sub_width <= f4_sub_width;
    f5_hit2 <= f4_hit2;
    f5_length2 <= f4_length2;
    f5_symbol2 <= f4_symbol2;
    f5_hit3 <= f4_hit3;
    f5_length3 <= f4_length3;
    f5_symbol3 <= two_a_data[8:0];
    f5_hit_dist <= f4_hit_dist;
    f5_dist_length <= f4_dist_length;
    f5_dist_sorted <= dist_base[f4_dist_length] + f4_dist_code;
    f5_extra_value <= f4_extra_value;
  end

  // stage 6: entry assembly
  logic        f6_write;
  logic [8:0]  f6_address;
  logic [35:0] f6_entry;
  logic [35:0] root_entry;

  always_comb begin
    logic [4:0]  total;
    logic [1:0]  count;
    logic [23:0] literals;
    logic [4:0]  length_index;
    logic [4:0]  dsym;
    logic [4:0]  doff;
    length_index = 5'(f5_symbol - 9'd257);
    dsym = dist_sorted_pair[f5_dist_sorted];
    doff = 5'(f5_length) + 5'(length_extra(length_index)) + 5'(f5_dist_length);
    total = 5'(f5_length);
    count = 2'd1;
    literals = {16'd0, f5_symbol[7:0]};
    if (!f5_hit) begin
      if (f5_sub_width != 0) root_entry = make_sub(f5_sub_base, f5_sub_width);
      else root_entry = make_simple(EK_ERR, 5'd1);
    end else if (f5_symbol < 9'd256) begin
      if (f5_hit2 && f5_symbol2 < 9'd256) begin
        count = 2'd2;
        total = total + 5'(f5_length2);
        literals[15:8] = f5_symbol2[7:0];
        if (f5_hit3 && f5_symbol3 < 9'd256) begin
          count = 2'd3;
          total = total + 5'(f5_length3);
          literals[23:16] = f5_symbol3[7:0];
        end
      end
      root_entry = {2'd0, literals, count, EK_LIT, total};
    end else if (f5_symbol == 9'd256) begin
      root_entry = make_simple(EK_EOB, 5'(f5_length));
    end else if (f5_symbol > 9'd285) begin
      root_entry = make_simple(EK_ERR, 5'(f5_length));
    end else if (f5_hit_dist && dsym <= 5'd29) begin
      root_entry = {9'd0, doff, dsym, length_base(length_index) + 9'(f5_extra_value), EK_PAIR,
                    doff + 5'(distance_extra(dsym))};
    end else begin
      root_entry = make_len(f5_symbol, f5_length);
    end
  end

  always_ff @(posedge clk) begin
    f6_write <= f5_valid;
    f6_address <= reverse9(f5_index);
    f6_entry <= root_entry;
  end

  // FILL PIPELINE: DISTANCE ROOT
  // One entry a cycle alongside the lit/len root, with the sub-tables from
  // DIST_LONG_BASE.
  logic        dist_issue;
  logic [8:0]  dist_index;
  logic        d1_valid;
  logic [8:0]  d1_index;
  logic        d1_hit;
  logic [3:0]  d1_length;
  logic [4:0]  d1_sorted;
  logic [9:0]  d1_sub_base;
  logic [3:0]  d1_sub_width;
  logic [9:0]  dist_sub_running;
  logic        dist_first_hit;
  logic [3:0]  dist_first_length;
  logic [4:0]  dist_first_sorted;
  logic [3:0]  dist_first_next_length;
  logic        dist_first_ends;
  logic [3:0]  dist_root_starts;
  logic [3:0]  dist_root_width;
  logic [3:0]  dist_root_width_held;

  assign dist_issue = fill_issue;
  assign dist_index = fill_index;

  always_comb begin
    dist_first_ends = &(dist_index | ~9'((10'd1 << (4'd9 - dist_first_length)) - 10'd1));
    dist_first_next_length = (dist_next[dist_first_length] <= 4'd9) ? dist_next[dist_first_length] : 4'd0;
    dist_root_starts = long_starts(dist_index, dist_prefix_low, dist_present);
    dist_root_width = (dist_root_starts != 0) ? dist_root_starts : dist_root_width_held;
  end

  always_ff @(posedge clk) begin
    d1_valid <= dist_issue;
    d1_index <= dist_index;
    d1_hit <= dist_first_hit;
    d1_length <= dist_first_length;
    d1_sorted <= dist_first_sorted;
    d1_sub_base <= dist_sub_running;
    d1_sub_width <= dist_root_width;
    if (!dist_issue) begin
      dist_first_length <= dist_short_first;
      dist_first_hit <= dist_short_first != 0;
      dist_first_sorted <= '0;
      dist_sub_running <= 10'(DIST_LONG_BASE);
      dist_root_width_held <= '0;
    end else begin
      if (dist_first_hit && dist_first_ends) begin
        dist_first_sorted <= dist_first_sorted + 5'd1;
        if (6'(dist_first_sorted) + 6'd1 == dist_end[dist_first_length]) begin
          dist_first_length <= dist_first_next_length;
          dist_first_hit <= dist_first_next_length != 0;
        end
      end
      dist_root_width_held <= dist_root_width;
      if (!dist_first_hit && dist_root_width != 0) dist_sub_running <= dist_sub_running + (10'd1 << dist_root_width);
    end
  end

  logic        d2_valid;
  logic [8:0]  d2_index;
  logic        d2_hit;
  logic [3:0]  d2_length;
  logic [4:0]  d2_sorted;
  logic [9:0]  d2_sub_base;
  logic [3:0]  d2_sub_width;

  always_ff @(posedge clk) begin
    d2_valid <= d1_valid;
    d2_index <= d1_index;
    d2_hit <= d1_hit;
    d2_length <= d1_length;
    d2_sorted <= d1_sorted;
    d2_sub_base <= d1_sub_base;
    d2_sub_width <= d1_sub_width;
  end

  logic        d3_write;
  logic [8:0]  d3_address;
  logic [35:0] d3_entry;

  always_ff @(posedge clk) begin
    d3_write <= d2_valid;
    d3_address <= reverse9(d2_index);
    if (d2_hit) d3_entry <= make_dist(dist_sorted_root[d2_sorted], d2_length);
    else if (d2_sub_width != 0) d3_entry <= make_sub(d2_sub_base, d2_sub_width);
    else d3_entry <= make_simple(EK_ERR, 5'd1);
  end

  // LONG-CODE WALK
  // Codes longer than the roots in canonical order, lit/len first. A generator
  // works out each code's prefix and sub-table width over two stages, and
  // the emitter writes the code's entries of that sub-table, one a cycle.
  // While a code fills more than one entry the whole generator stalls.
  logic        lit_walk_any, dist_walk_any;

  assign lit_walk_any = lit_walk_first != 0;
  assign dist_walk_any = dist_walk_first != 0;

  // generator: iterator and two stages
  // Long codes of one table are consecutive in sorted order and in code
  // value, so the iterator steps both from the first long code that the
  // setup pass recorded.
  logic        gen_active, gen_dist;
  logic [3:0]  gen_length;
  logic [8:0]  gen_position_next;
  logic        gen_last;             // last code of its length
  logic [14:0] gen_code;
  logic [15:0] gen_code_next;
  logic [8:0]  gen_position;
  logic [3:0]  gen_next_length;
  logic        gen_next_found;
  logic        advance;

  logic        g2_valid, g2_dist;
  logic [3:0]  g2_length;
  logic [14:0] g2_code;
  logic [8:0]  g2_position;
  logic        g3_valid, g3_dist;
  logic [3:0]  g3_length;
  logic [8:0]  g3_prefix;
  logic [5:0]  g3_sub;
  logic [2:0]  g3_sub_bits;
  logic [8:0]  g3_position;
  logic [3:0]  g3_starts;
  logic [3:0]  g3_width;
  logic [5:0]  g3_repeats;

  logic [2:0]  g2_sub_bits;
  logic [8:0]  g2_prefix;

  always_comb begin
    gen_position_next = gen_position + 9'd1;
    gen_last = gen_dist ? 6'(gen_position_next) == dist_end[gen_length] : gen_position_next == lit_end[gen_length];
    gen_next_length = gen_dist ? dist_next[gen_length] : lit_next[gen_length];
    gen_next_found = gen_next_length != 0;
    gen_code_next = 16'(gen_code) + 16'd1;
    g2_sub_bits = 3'(g2_length - 4'd9);
    g2_prefix = 9'(g2_code >> g2_sub_bits);
  end

  // emitter
  logic        emit_valid, emit_started, emit_dist;
  logic [8:0]  emit_prefix;
  logic [3:0]  emit_width;
  logic [5:0]  emit_sub;
  logic [2:0]  emit_sub_bits;
  logic [5:0]  emit_repeats;
  logic [5:0]  emit_repeat;
  logic [8:0]  emit_position;
  logic [3:0]  emit_length;
  logic [9:0]  emit_base;
  logic [9:0]  emit_next_base;
  logic [8:0]  walk_address;
  logic [8:0]  walk_position;

  assign advance = !emit_valid || emit_repeat == emit_repeats;

  // A new table always begins where one of its lengths starts.
  always_comb begin
    g3_starts = g3_dist ? long_starts(g3_prefix, dist_prefix_low, dist_present)
                        : long_starts(g3_prefix, lit_prefix_low, lit_present);
    g3_width = (g3_starts != 0) ? g3_starts : emit_width;
    g3_repeats = 6'((7'd1 << (g3_width - 4'(g3_sub_bits))) - 7'd1);
  end

  assign emit_next_base = emit_base + (10'd1 << emit_width);
  assign walk_address = emit_base[8:0] + 9'(emit_sub) + 9'(emit_repeat << emit_sub_bits);
  assign walk_position = emit_position;

  always_ff @(posedge clk) begin
    if (state == B_SORT) begin
      gen_active <= lit_walk_any || dist_walk_any;
      gen_dist <= !lit_walk_any;
      gen_length <= lit_walk_any ? lit_walk_first : dist_walk_first;
      gen_code <= lit_walk_any ? lit_walk_code : dist_walk_code;
      gen_position <= lit_walk_any ? lit_walk_position : 9'(dist_walk_position);
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
      emit_valid <= 1'b0;
      emit_started <= 1'b0;
    end else if (advance) begin
      g2_valid <= gen_active;
      g2_dist <= gen_dist;
      g2_length <= gen_length;
      g2_code <= gen_code;
      g2_position <= gen_position;
      if (gen_active) begin
        gen_code <= gen_code_next[14:0];
        gen_position <= gen_position_next;
        if (gen_last) begin
          if (gen_next_found) begin
            gen_length <= gen_next_length;
            gen_code <= 15'(gen_code_next << (gen_next_length - gen_length));
          end else if (!gen_dist && dist_walk_any) begin
            gen_dist <= 1'b1;
            gen_length <= dist_walk_first;
            gen_code <= dist_walk_code;
            gen_position <= 9'(dist_walk_position);
          end else begin
            gen_active <= 1'b0;
          end
        end
      end

      g3_valid <= g2_valid;
      g3_dist <= g2_dist;
      g3_length <= g2_length;
      g3_prefix <= g2_prefix;
      g3_sub <= reverse_low(6'(g2_code) & ((6'd1 << g2_sub_bits) - 6'd1), g2_sub_bits);
      g3_sub_bits <= g2_sub_bits;
      g3_position <= g2_position;

      emit_valid <= g3_valid;
      emit_repeat <= '0;
      if (g3_valid) begin
        emit_started <= 1'b1;
        emit_dist <= g3_dist;
        emit_prefix <= g3_prefix;
        emit_width <= g3_width;
        emit_sub <= g3_sub;
        emit_sub_bits <= g3_sub_bits;
        emit_repeats <= g3_repeats;
        emit_position <= g3_position;
        emit_length <= g3_length;
        // sub-tables of one root follow each other
        if (g3_dist && (!emit_started || !emit_dist)) emit_base <= 10'(DIST_LONG_BASE);
        else if (!emit_started) emit_base <= '0;
        else if (g3_prefix != emit_prefix) emit_base <= emit_next_base;
      end
    end else begin
      emit_repeat <= emit_repeat + 6'd1;
    end
    if (rst) begin
      gen_active <= 1'b0;
      emit_valid <= 1'b0;
    end
  end

  logic        w1_valid;
  logic        w1_dist;
  logic [8:0]  w1_address;
  logic [3:0]  w1_length;
  logic [4:0]  w1_position;
  logic        w2_valid;
  logic        w2_dist;
  logic [8:0]  w2_address;
  logic [3:0]  w2_length;
  logic [8:0]  w2_symbol;
  logic        w3_write;
  logic [8:0]  w3_address;
  logic [35:0] w3_entry;

  always_ff @(posedge clk) begin
    w1_valid <= emit_valid && state == B_FILL;
    w1_dist <= emit_dist;
    w1_address <= walk_address;
    w1_length <= emit_length;
    w1_position <= walk_position[4:0];
  end

  // The symbol is registered before the entry is made, because the EBR
  // output has no register of its own.
  always_ff @(posedge clk) begin
    w2_valid <= w1_valid;
    w2_dist <= w1_dist;
    w2_address <= w1_address;
    w2_length <= w1_length;
    w2_symbol <= w1_dist ? 9'(dist_sorted_walk[w1_position]) : two_b_data;
  end

  always_ff @(posedge clk) begin
    w3_write <= w2_valid;
    w3_address <= w2_address;
    w3_entry <= w2_dist ? make_dist(w2_symbol[4:0], w2_length) : make_long_litlen(w2_symbol, w2_length);
  end

  // SORTED SYMBOL ADDRESSES
  // Port A of an idle builder reads the run lists for a context save.
  logic context_distance;

  always_ff @(posedge clk) context_distance <= context_address[9];

  assign context_run = context_distance ? two_a_data[11:0] : one_a_data[11:0];
  assign lit_runs    = run_write;
  assign dist_runs   = dist_run_write;

  always_comb begin
    one_a_addr = (state == B_FILL) ? {1'b0, f1_sorted} : {1'b1, run_read_next};
    one_b_addr = sort_pending ? {1'b0, sort_position} : (state == B_FILL) ? {1'b0, second_sorted} : {1'b1, run_write};
    one_b_value = sort_pending ? {4'd0, sort_symbol} : {lit_run_count == 9'd1, run_value, lit_run_count[7:0]};
    two_a_addr = (state == B_FILL) ? {1'b0, third_sorted} : {4'b1000, dist_run_read_next};
    two_b_addr = sort_pending ? {1'b0, sort_position} : (state == B_FILL) ? {1'b0, walk_position}
                                                                          : {4'b1000, dist_run_write};
    two_b_value = sort_pending ? {4'd0, sort_symbol} : {dist_run_count == 8'd1, run_value, dist_run_count};
    if (state == B_IDLE) begin
      one_a_addr = {1'b1, context_address[8:0]};
      two_a_addr = {4'b1000, context_address[5:0]};
    end
  end

  // TABLE MEMORIES
  // Each 1,024 by 18 memory is one EBR and holds half of every entry of both
  // sets. The set is the top address bit. The builder writes only the set
  // that is not read, so the memories are marked to skip the read-write
  // collision logic that would otherwise sit in front of the address pins.
  (* no_rw_check *) logic [17:0] lit_a   [1024];
  (* no_rw_check *) logic [17:0] lit_b   [1024];
  (* no_rw_check *) logic [17:0] dist_a  [1024];
  (* no_rw_check *) logic [17:0] dist_b  [1024];
  (* no_rw_check *) logic [17:0] long_a  [1024];
  (* no_rw_check *) logic [17:0] long_b  [1024];

  always_ff @(posedge clk) begin
    if (f6_write) begin
      lit_a[{!read_set, f6_address}] <= f6_entry[17:0];
      lit_b[{!read_set, f6_address}] <= f6_entry[35:18];
    end
    if (d3_write) begin
      dist_a[{!read_set, d3_address}] <= d3_entry[17:0];
      dist_b[{!read_set, d3_address}] <= d3_entry[35:18];
    end
    if (w3_write) begin
      long_a[{!read_set, w3_address}] <= w3_entry[17:0];
      long_b[{!read_set, w3_address}] <= w3_entry[35:18];
    end
  end

  // The read ports take the set from read_set alone, so the set bit is a
  // register and stays off the lookup address path. It flips as ready rises
  // and after a fixed block header that finds the fixed code only in the
  // other set, and the decoder forms its next address in the cycle after.
  assign lookup_set = read_set ^ (select_fixed && !fixed_held[read_set]);

  always_ff @(posedge clk) begin
    lit_entry  <= {lit_b[{read_set, lit_addr}], lit_a[{read_set, lit_addr}]};
    dist_entry <= {dist_b[{read_set, dist_addr}], dist_a[{read_set, dist_addr}]};
    long_entry <= {long_b[{read_set, long_addr}], long_a[{read_set, long_addr}]};
  end

  // PER-LENGTH TABLE PORTS
  function automatic logic [8:0] fixed_lit_count(input logic [3:0] code_length);
    case (code_length)
      4'd7: return 9'd24;
      4'd8: return 9'd152;
      4'd9: return 9'd112;
      default: return 9'd0;
    endcase
  endfunction

  always_comb begin
    setup_write = state == B_SETUP && setup_length != 0;
    lit_count_run = (run_value != 0 && lit_seen[run_value]) ? lit_count_ram[run_value] : '0;
    dist_count_run = (run_value != 0 && dist_seen[run_value]) ? dist_count_ram[run_value] : '0;
    lit_count_stored = (setup_length != 0 && lit_seen[setup_length]) ? lit_count_ram[setup_length] : '0;
    dist_count_stored = (setup_length != 0 && dist_seen[setup_length]) ? dist_count_ram[setup_length] : '0;
    lit_count_now = fixed_set ? fixed_lit_count(setup_length) : lit_count_stored;
    dist_count_now = fixed_set ? ((setup_length == 4'd5) ? 6'd32 : 6'd0) : dist_count_stored;
  end

  always_ff @(posedge clk) begin
    if (run_valid && !header_start && run_value != 0) begin
      lit_count_ram[run_value] <= lit_count_run + lit_run_count;
      dist_count_ram[run_value] <= dist_count_run + 6'(dist_run_count);
    end
    if (setup_write) begin
      lit_base[setup_length] <= lit_position[8:0] - lit_code[8:0];
      dist_base[setup_length] <= 5'(dist_position) - dist_code[4:0];
      lit_end[setup_length] <= 9'(lit_position + 10'(lit_count_now));
      dist_end[setup_length] <= dist_position + dist_count_now;
    end

    // Each length with codes links the previous one to itself, and the
    // cycle after the last length closes the list with 0.
    if (state == B_SETUP && lit_max != 0 && (setup_length == 0 || lit_count_now != 0))
      lit_next[lit_max] <= setup_length;
    if (state == B_SETUP && dist_max != 0 && (setup_length == 0 || dist_count_now != 0))
      dist_next[dist_max] <= setup_length;
    if (sort_pending || setup_write)
      lit_cursor[sort_pending ? sort_pending_length : setup_length] <= sort_pending ? sort_position + 9'd1
                                                                                   : lit_position[8:0];
    if (dist_sort_write || setup_write)
      dist_cursor[dist_sort_write ? dist_sort_length : setup_length] <= dist_sort_write ? dist_sort_position + 5'd1
                                                                                        : 5'(dist_position);
  end

  // CONTROL
  logic [8:0] widest;
  assign widest = (litlen_count > 9'(dist_count)) ? litlen_count : 9'(dist_count);
  logic [9:0] fill_count;
  logic [9:0] sort_count;
  assign fill_issue = state == B_FILL && !fill_count[9];
  assign fill_index = fill_count[8:0];
  assign sort_index = sort_count;
  assign fixed_cached = |fixed_held;

  logic lit_bad, dist_bad;
  assign lit_bad  = lit_over || (lit_left != 0 && lit_max > 4'd1);
  assign dist_bad = dist_over || (dist_left != 0 && dist_max > 4'd1);

  always_ff @(posedge clk) begin
    ready <= 1'b0;
    set_error <= 1'b0;

    // HEADER LENGTHS
    if (header_start) begin
      litlen_count <= litlen_codes;
      dist_count <= dist_codes;
      lit_seen <= '0;
      dist_seen <= '0;
      eob_length <= '0;
      run_write <= '0;
      dist_run_write <= '0;
    end else if (run_valid) begin
      if (run_value != 0) begin
        if (run_in_lit) lit_seen[run_value] <= 1'b1;
        if (run_in_dist) dist_seen[run_value] <= 1'b1;
      end
      if (run_position <= 9'd256 && run_end > 10'd256) eob_length <= run_value;
      if (run_in_lit) run_write <= run_write + 9'd1;
      if (run_in_dist) dist_run_write <= dist_run_write + 6'd1;
    end

    case (state)
      B_IDLE: begin
        if (build_dynamic || build_fixed) begin
          state <= B_SETUP;
          fixed_set <= build_fixed;
          if (build_fixed) begin
            litlen_count <= 9'd288;
            dist_count <= 6'd32;
            eob_length <= 4'd7;
          end
          lit_code <= '0;
          dist_code <= '0;
          lit_position <= '0;
          dist_position <= '0;
          lit_left <= 18'sd1;
          dist_left <= 18'sd1;
          lit_over <= 1'b0;
          dist_over <= 1'b0;
          lit_max <= '0;
          dist_max <= '0;
          lit_short_first <= '0;
          dist_short_first <= '0;
          lit_walk_first <= '0;
          dist_walk_first <= '0;
          setup_length <= 4'd1;
        end
      end

      B_SETUP: begin
        if (setup_length != 0) begin
          // one code length a cycle: first code, sorted offset, Kraft sum
          logic [8:0]  count_l;
          logic [5:0]  dcount_l;
          logic signed [17:0] left;
          count_l = lit_count_now;
          dcount_l = dist_count_now;
          // An accepted set never has a limit above 2^l, and a rejected one
          // never reaches the fill, so the limits need no clamp.
          if (setup_length <= 4'd8) lit_limit[setup_length] <= 10'(lit_code + 18'(count_l));
          lit_position <= lit_position + 10'(count_l);
          lit_code <= (lit_code + 18'(count_l)) << 1;
          left = (lit_left <<< 1) - 18'(count_l);
          lit_left <= (left < 0) ? 18'sd0 : left;
          if (left < 0) lit_over <= 1'b1;
          if (count_l != 0) lit_max <= setup_length;

          if (setup_length <= 4'd8) dist_limit[setup_length] <= 10'(dist_code + 18'(dcount_l));
          dist_position <= dist_position + dcount_l;
          dist_code <= (dist_code + 18'(dcount_l)) << 1;
          left = (dist_left <<< 1) - 18'(dcount_l);
          dist_left <= (left < 0) ? 18'sd0 : left;
          if (left < 0) dist_over <= 1'b1;
          if (dcount_l != 0) dist_max <= setup_length;
          setup_length <= (setup_length == 4'd15) ? 4'd0 : setup_length + 4'd1;

          // root prefix of each long length, and where the long-code walk starts
          for (int l = 10; l <= 15; l++)
            if (setup_length == 4'(l)) begin
              lit_prefix_low[l] <= 9'(lit_code >> (l - 9));
              dist_prefix_low[l] <= 9'(dist_code >> (l - 9));
            end
          if (count_l != 0 && lit_max == 0 && setup_length <= 4'd9) lit_short_first <= setup_length;
          if (dcount_l != 0 && dist_max == 0 && setup_length <= 4'd9) dist_short_first <= setup_length;
          if (count_l != 0 && lit_walk_first == 0 && setup_length >= 4'd10) begin
            lit_walk_first <= setup_length;
            lit_walk_code <= 15'(lit_code);
            lit_walk_position <= lit_position[8:0];
          end
          if (dcount_l != 0 && dist_walk_first == 0 && setup_length >= 4'd10) begin
            dist_walk_first <= setup_length;
            dist_walk_code <= 15'(dist_code);
            dist_walk_position <= 5'(dist_position);
          end
        end
        // set check in the cycle after the last length
        if (setup_length == 0) begin
          if (eob_length == 0 || lit_bad || dist_bad) begin
            set_error <= 1'b1;
            set_error_code <= (eob_length == 0) ? ERR_MISSING_EOB
                            : lit_bad ? ERR_BAD_LITLEN_SET : ERR_BAD_DIST_SET;
            state <= B_IDLE;
          end else begin
            state <= B_SORT;
          end
          run_read <= '0;
          run_used <= '0;
          run_fresh <= 1'b1;
          dist_run_read <= '0;
          dist_run_used <= '0;
          dist_fresh <= 1'b1;
          sort_count <= '0;
        end
      end

      B_SORT: begin
        if (lit_sorting) begin
          if (!fixed_set) begin
            run_read <= run_read_next;
            run_used <= run_advance ? 8'd0 : run_used + 8'd1;
            run_fresh <= run_advance;
            if (run_fresh) run_count_held <= run_word[7:0];
          end
        end
        if (dist_sorting && !fixed_set) begin
          dist_run_read <= dist_run_read_next;
          dist_run_used <= dist_run_advance ? 8'd0 : dist_run_used + 8'd1;
          dist_fresh <= dist_run_advance;
          if (dist_fresh) dist_count_held <= two_a_data[7:0];
        end
        sort_count <= sort_count + 10'd1;
        if (sort_index + 10'd1 == 10'(widest)) state <= B_FILL;
        fill_count <= '0;
      end

      B_FILL: begin
        fill_count <= fill_count + 10'd1;
        if (fill_count == 10'(FILL_LAST)) begin
          ready <= 1'b1;
          state <= B_IDLE;
          read_set <= !read_set;
          fixed_held[!read_set] <= fixed_set;
        end
      end

      default: state <= B_IDLE;
    endcase

    // fixed marks and the set a fixed block reads
    if (select_fixed) read_set <= lookup_set;
    if (build_dynamic || build_fixed) fixed_held[!read_set] <= 1'b0;
    if (abort) begin
      state <= B_IDLE;
      fixed_held <= '0;
    end

    if (rst) begin
      state <= B_IDLE;
      read_set <= 1'b0;
      fixed_held <= '0;
      fixed_set <= 1'b0;
      run_write <= '0;
      dist_run_write <= '0;
      litlen_count <= 9'd257;
      dist_count <= 6'd1;
    end
  end

`ifndef SYNTHESIS
  // The length store and the run lists are read until the fill ends, so a
  // new header or build request must wait for the builder to go idle.
  always_ff @(posedge clk)
    if (!rst && !abort && (header_start || run_valid || build_dynamic || build_fixed || select_fixed))
      assert (state == B_IDLE) else $error("table builder request in build state %0d", state);
`endif

endmodule
