// Inbound lane training: delay sweep to the eye centre, then bit and word alignment to the frame lane.
module link_rx_train #(
  parameter int          LANES         = 6,          // data lanes, the frame lane is lane LANES
  parameter logic [15:0] TRAIN_PATTERN = 16'h155B,
  parameter logic [15:0] LOCK_PATTERN  = 16'h2B4D,
  parameter int          SETTLE_WORDS  = 8,
  parameter int          CHECK_WORDS   = 64,
  parameter int          MIN_EYE_TAPS  = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES:0][3:0]   raw,              // bit 0 is the first bit on the wire
  output logic [LANES:0]        delay_loadn,
  output logic [LANES:0]        delay_move,
  output logic                  delay_direction,
  output logic [4*LANES-1:0]    data_word,
  output logic [3:0]            frame_word,
  output logic                  locked,
  output logic                  relock,           // one cycle per completed training
  output logic [LANES:0][6:0]   lane_tap,
  output logic [LANES:0][3:0]   lane_shift
);

  localparam int NL         = LANES + 1;
  localparam int LAST_TAP   = 127;
  localparam int JUDGE_BITS = $clog2(NL + 1);

  // The lanes' eye results are worked out during the move and settle that follow each tap.
  if (SETTLE_WORDS + 5 < NL) begin : short_settle
    $error("link_rx_train needs SETTLE_WORDS of at least NL - 5");
  end

  typedef enum logic [3:0] {
    S_START, S_SETTLE, S_CHECK, S_TAP_DONE, S_MOVE, S_CENTRE, S_RETURN, S_ALIGN_SETTLE,
    S_SEARCH, S_SHIFT, S_VERIFY_WAIT, S_VERIFY, S_LOCKED
  } state_t;

  state_t state;
  logic   tap_last, tap_before_last;      // registered compares, used only once tap has settled
  logic [7:0] count;
  logic       cleared, counted_3, counted_15, counted_settle, counted_check, counted_lanes, counted_twice;
  logic       counted_done, counted_end;
  logic       at_0, at_3, at_15, at_settle, at_check_end, at_lanes, at_lanes_twice, at_centre_done, at_centre_end;

  assign at_0           = cleared;
  assign at_3           = !cleared && counted_3;
  assign at_15          = !cleared && counted_15;
  assign at_settle      = !cleared && counted_settle;
  assign at_check_end   = !cleared && counted_check;
  assign at_lanes       = !cleared && counted_lanes;
  assign at_lanes_twice = !cleared && counted_twice;
  assign at_centre_done = !cleared && counted_done;
  assign at_centre_end  = !cleared && counted_end;
  logic [6:0] tap;
  logic [1:0] pulse;

  // LANE HISTORY
  // Bit i of a history is older than bit i+1. The newest word sits in bits 19:16.
  logic [NL-1:0][19:0] history;
  logic [NL-1:0]       word_bad, word_bad_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history    <= '0;
      word_bad_q <= '0;
    end else begin
      for (int l = 0; l < NL; l++) history[l] <= {raw[l], history[l][19:4]};
      word_bad_q <= word_bad;
    end

  always_comb
    for (int l = 0; l < NL; l++)
      word_bad[l] = (history[l][19:16] != history[l][3:0])
                  || (history[l][19:4] == 16'h0000) || (history[l][19:4] == 16'hFFFF);

  // EYE TRACKING
  // The lanes take turns through one set of arithmetic. After each tap the per-lane state rotates
  // once around, and lane 0 is worked on each cycle. This overlaps the next move and settle, and
  // delays the eye results by NL cycles after the last tap.
  logic [NL-1:0]      tap_bad;
  logic [NL-1:0][6:0] run_start, best_start;
  logic [NL-1:0][7:0] run_length, best_length;
  logic [JUDGE_BITS-1:0] judging;               // lanes still to be worked on
  logic [6:0]         judged_tap;
  logic               fresh;                    // first tap of a sweep: runs and eyes start empty
  logic [7:0]         run_before, best_before;
  logic               lane_good, centring;
  logic               run_empty, run_longer;    // lane 0's run against its best, from the cycle before

  // S_CENTRE waits NL cycles for the last tap's eye results, then passes the lanes round once more
  // to take their centres, and gives the results a cycle to settle before they are used.
  localparam int CENTRE_DONE = 2 * NL + 1;

  assign run_before  = fresh ? 8'd0 : run_length[0];
  assign best_before = fresh ? 8'd0 : best_length[0];
  assign lane_good   = !tap_bad[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap_bad     <= '0;
      run_start   <= '0;
      run_length  <= '0;
      best_start  <= '0;
      best_length <= '0;
      judging     <= '0;
      centring    <= 1'b0;
      judged_tap  <= '0;
      fresh       <= 1'b0;
      run_empty   <= 1'b0;
      run_longer  <= 1'b0;
    end else begin
      // The lane in place 1 is in place 0 next cycle while the state rotates.
      if (judging > JUDGE_BITS'(1)) begin
        run_empty  <= fresh || run_length[1] == '0;
        run_longer <= fresh || run_length[1] >= best_length[1];
      end else begin
        run_empty  <= fresh || run_length[0] == '0;
        run_longer <= fresh || run_length[0] >= best_length[0];
      end

      if (state == S_START) fresh <= 1'b1;
      if (state == S_CENTRE && at_lanes)         centring <= 1'b1;
      if (state != S_CENTRE || at_lanes_twice)  centring <= 1'b0;
      if (state == S_CHECK) tap_bad <= (at_0 ? '0 : tap_bad) | word_bad_q;

      if (state == S_TAP_DONE) begin
        judging    <= JUDGE_BITS'(NL);
        judged_tap <= tap;
      end else if (judging != '0) begin
        judging <= judging - 1'b1;
        if (judging == 1) fresh <= 1'b0;
        tap_bad     <= {tap_bad[0], tap_bad[NL-1:1]};
        run_start   <= {(lane_good && run_empty) ? judged_tap : run_start[0], run_start[NL-1:1]};
        run_length  <= {lane_good ? run_before + 1'b1 : 8'd0, run_length[NL-1:1]};
        best_length <= {(lane_good && run_longer) ? run_before + 1'b1 : best_before, best_length[NL-1:1]};
        best_start  <= {(lane_good && run_longer) ? (run_empty ? judged_tap : run_start[0]) : best_start[0],
                        best_start[NL-1:1]};
      end else if (centring) begin
        best_start  <= {best_start[0], best_start[NL-1:1]};
        best_length <= {best_length[0], best_length[NL-1:1]};
      end
    end

  // PHASE SEARCH
  // Each lane window is turned one bit per cycle and compared with both patterns, which is the
  // same as comparing it with one rotation of each. The compares are registered, so the results
  // land a cycle later and the plan is used three cycles after the search.
  logic [NL-1:0][15:0] captured;          // turned one bit left per search cycle
  logic [NL-1:0][3:0]  phase;
  logic [NL-1:0]       found, found_lock;
  logic [NL-1:0][2:0]  shift_next;
  logic                shifts_valid;

  logic [NL-1:0] hit_train, hit_lock;
  logic [3:0]    hit_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit_train <= '0;
      hit_lock  <= '0;
      hit_phase <= '0;
    end else begin
      for (int l = 0; l < NL; l++) begin
        hit_train[l] <= state == S_SEARCH && captured[l] == TRAIN_PATTERN;
        hit_lock[l]  <= state == S_SEARCH && captured[l] == LOCK_PATTERN;
      end
      hit_phase <= count[3:0];
    end

  // The plan takes two register stages, the skews and then the shifts. A valid plan always gives
  // shifts of 0 to 7 bits.
  logic [NL-1:0][3:0] skew;
  logic [3:0]         frame_shift;
  logic               patterns_agree;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skew           <= '0;
      frame_shift    <= '0;
      patterns_agree <= 1'b0;
      shift_next     <= '0;
      shifts_valid   <= 1'b0;
    end else begin
      frame_shift    <= 4'd2 + ((phase[LANES] + 4'd2) & 4'd3);
      patterns_agree <= &found && (found_lock == '0 || found_lock == '1);
      for (int l = 0; l < NL; l++) skew[l] <= phase[l] - phase[LANES];

      shifts_valid <= patterns_agree;
      for (int l = 0; l < NL; l++) begin
        shift_next[l] <= 3'(frame_shift + skew[l]);
        if (!(skew[l] <= 4'd2 || skew[l] >= 4'd14)) shifts_valid <= 1'b0;
      end
    end

  // ALIGNED WORDS
  logic [NL-1:0][3:0] aligned;
  logic [NL-1:0][2:0] shift;
  logic               lanes_agree;

  always_comb
    for (int l = 0; l < NL; l++) begin
      aligned[l]    = history[l][16 - int'(shift[l]) +: 4];
      lane_shift[l] = {1'b0, shift[l]};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_word  <= '0;
      frame_word <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) data_word[4*l +: 4] <= aligned[l];
      frame_word <= aligned[LANES];
    end

  // The verify step sees each word two cycles late, after a compare per lane.
  logic [LANES:0] lane_agrees;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_agrees <= '0;
      lanes_agree <= 1'b0;
    end else begin
      lane_agrees[LANES] <= frame_word != 4'h0 && frame_word != 4'hF;
      for (int l = 0; l < LANES; l++) lane_agrees[l] <= data_word[4*l +: 4] == frame_word;
      lanes_agree <= &lane_agrees;
    end

  // SEQUENCER
  logic eyes_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= S_START;
      count           <= '0;
      cleared         <= 1'b1;
      {counted_3, counted_15, counted_settle, counted_check, counted_lanes, counted_twice} <= '0;
      {counted_done, counted_end} <= '0;
      tap             <= '0;
      pulse           <= '0;
      delay_loadn     <= '0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      locked          <= 1'b0;
      relock          <= 1'b0;
      tap_last        <= 1'b0;
      tap_before_last <= 1'b0;
      eyes_ok         <= 1'b0;
      captured        <= '0;
      phase           <= '0;
      found           <= '0;
      found_lock      <= '0;
      lane_tap        <= '0;
      shift           <= '0;
    end else begin
      logic clear;
      relock          <= 1'b0;
      delay_move      <= '0;
      clear           = 1'b0;
      tap_last        <= tap == LAST_TAP[6:0];
      tap_before_last <= tap == LAST_TAP[6:0] - 1'b1;

      unique case (state)
        S_START: begin
          delay_loadn <= '0;
          tap         <= '0;
          shift       <= '0;
          if (at_3) begin
            delay_loadn <= '1;
            count       <= '0;
            state       <= S_SETTLE;
          end
        end

        S_SETTLE: if (at_settle) begin
          clear = 1'b1;
          state <= S_CHECK;
        end

        S_CHECK: if (at_check_end) state <= S_TAP_DONE;

        S_TAP_DONE: begin
          clear = 1'b1;
          pulse <= '0;
          state <= tap_last ? S_CENTRE : S_MOVE;
        end

        // A move is two words high and two words low, so each step is one clean edge.
        S_MOVE: begin
          delay_direction <= 1'b0;
          pulse           <= pulse + 1'b1;
          if (!pulse[1]) delay_move <= '1;
          if (pulse == 2'd3) begin
            tap   <= tap + 1'b1;
            clear = 1'b1;
            state <= S_SETTLE;
          end
        end

        S_CENTRE: begin
          tap   <= '0;
          pulse <= '0;
          if (at_0) eyes_ok <= 1'b1;
          if (centring) begin
            lane_tap <= {7'(best_start[0] + best_length[0][7:1]), lane_tap[NL-1:1]};
            if (best_length[0] < 8'(MIN_EYE_TAPS)) eyes_ok <= 1'b0;
          end
          if (at_centre_done && !eyes_ok) begin
            clear = 1'b1;
            state <= S_START;
          end else if (at_centre_done) begin
            delay_loadn <= '0;
          end
          if (at_centre_end) begin
            delay_loadn <= '1;
            state       <= S_RETURN;
          end
        end

        S_RETURN: begin
          pulse <= pulse + 1'b1;
          for (int l = 0; l < NL; l++)
            if (!pulse[1] && tap < lane_tap[l]) delay_move[l] <= 1'b1;
          if (pulse == 2'd3) begin
            tap <= tap + 1'b1;
            if (tap_before_last) begin
              clear = 1'b1;
              state <= S_ALIGN_SETTLE;
            end
          end
        end

        S_ALIGN_SETTLE: begin
          found <= '0;
          if (at_settle) begin
            for (int l = 0; l < NL; l++) captured[l] <= history[l][19:4];
            clear = 1'b1;
            state <= S_SEARCH;
          end
        end

        S_SEARCH: begin
          for (int l = 0; l < NL; l++) captured[l] <= {captured[l][14:0], captured[l][15]};
          if (at_15) begin
            clear = 1'b1;
            state <= S_SHIFT;
          end
        end

        S_SHIFT: if (at_3) begin
          clear = 1'b1;
          if (shifts_valid) begin
            shift <= shift_next;
            state <= S_VERIFY_WAIT;
          end else begin
            state <= S_START;
          end
        end

        S_VERIFY_WAIT: if (at_3) begin
          clear = 1'b1;
          state <= S_VERIFY;
        end

        S_VERIFY: begin
          if (!lanes_agree) begin
            clear = 1'b1;
            state <= S_START;
          end else if (at_15) begin
            locked <= 1'b1;
            relock <= 1'b1;
            state  <= S_LOCKED;
          end
        end

        S_LOCKED: clear = 1'b1;

        default: state <= S_START;
      endcase

      for (int l = 0; l < NL; l++) begin
        if (hit_train[l]) begin
          found[l]      <= 1'b1;
          found_lock[l] <= 1'b0;
          phase[l]      <= hit_phase;
        end
        if (hit_lock[l]) begin
          found[l]      <= 1'b1;
          found_lock[l] <= 1'b1;
          phase[l]      <= hit_phase;
        end
      end

      // The count compares are registered and assume the count went up. A clear in the cycle before
      // is applied where the flags are read.
      count          <= clear ? 8'd0 : count + 1'b1;
      cleared        <= clear;
      counted_3      <= count == 8'd2;
      counted_15     <= count == 8'd14;
      counted_settle <= count == 8'(SETTLE_WORDS - 1);
      counted_check  <= count == 8'(CHECK_WORDS - 2);
      counted_lanes  <= count == 8'(NL - 2);
      counted_twice  <= count == 8'(2 * NL - 2);
      counted_done   <= count == 8'(CENTRE_DONE - 1);
      counted_end    <= count == 8'(CENTRE_DONE + 2);
    end

endmodule
