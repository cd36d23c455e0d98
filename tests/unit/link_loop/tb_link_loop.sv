// Loopback of both links between two ends: training over skewed lanes, traffic, a CRC error, and two relocks.
module tb_link_loop;

  timeunit 1ps;
  timeprecision 1ps;

  // The near end is the shell (6 lanes in, 12 out). The far end mirrors it, so both link widths are exercised.
  localparam int NEAR_RX = 6;
  localparam int NEAR_TX = 12;
  localparam int FRAMES  = 120;              // sequenced frames each way before the clock loss, so the ring wraps
  localparam int TOTAL   = 132;              // and after the relock
  localparam int UI_PS   = 1667;

  // CLOCKS AND RESETS
  logic near_osc = 1'b0, far_osc = 1'b0, reset_n = 1'b0;

  always #20000 near_osc = ~near_osc;        // 25 MHz
  always #19999 far_osc  = ~far_osc;         // 25.001 MHz, so the ends drift

  // PINS
  logic                near_tx_clock, near_tx_frame, far_tx_clock, far_tx_frame;
  logic [NEAR_TX-1:0]  near_tx_data, far_rx_data;
  logic [NEAR_RX-1:0]  far_tx_data, near_rx_data;
  logic                far_rx_clock, far_rx_frame, near_rx_clock, near_rx_frame;

  // Lane skews up to one bit time, frame lane included, and 60 ps of jitter.
  int   skew_out [NEAR_TX+1];
  int   skew_in  [NEAR_RX+1];
  logic [NEAR_TX:0] flip_out = '0;
  logic [NEAR_RX:0] flip_in  = '0;
  int   jitter = 60;
  int   seed   = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int l = 0; l <= NEAR_TX; l++) skew_out[l] = 300 + int'($urandom_range(0, UI_PS));
    for (int l = 0; l <= NEAR_RX; l++) skew_in[l]  = 300 + int'($urandom_range(0, UI_PS));
    // A deliberately bad board: one lane two and a half bits late.
    if ($test$plusargs("bad_skew")) skew_in[2] += 5 * UI_PS / 2;
  end

  for (genvar l = 0; l < NEAR_TX; l++) begin : out_lane
    lane_wire #(.SEED(11 + l)) wire_model (.in(near_tx_data[l]), .skew_ps(skew_out[l]), .jitter_ps(jitter),
                                           .flip(flip_out[l]), .out(far_rx_data[l]));
  end
  lane_wire #(.SEED(5)) out_frame (.in(near_tx_frame), .skew_ps(skew_out[NEAR_TX]), .jitter_ps(jitter),
                                   .flip(flip_out[NEAR_TX]), .out(far_rx_frame));
  lane_wire #(.SEED(6)) out_clock (.in(near_tx_clock), .skew_ps(300), .jitter_ps(0), .flip(1'b0), .out(far_rx_clock));

  for (genvar l = 0; l < NEAR_RX; l++) begin : in_lane
    lane_wire #(.SEED(41 + l)) wire_model (.in(far_tx_data[l]), .skew_ps(skew_in[l]), .jitter_ps(jitter),
                                           .flip(flip_in[l]), .out(near_rx_data[l]));
  end
  lane_wire #(.SEED(7)) in_frame (.in(far_tx_frame), .skew_ps(skew_in[NEAR_RX]), .jitter_ps(jitter),
                                  .flip(flip_in[NEAR_RX]), .out(near_rx_frame));
  logic hold_clock = 1'b0;      // stops the far end's forwarded clock on the board
  lane_wire #(.SEED(8)) in_clock (.in(far_tx_clock & ~hold_clock), .skew_ps(300), .jitter_ps(0), .flip(1'b0),
                                  .out(near_rx_clock));

  // ENDS
  logic         n_core_clk, n_core_rst, n_rx_clk, n_rx_rst, n_tx_clk, n_tx_rst;
  logic         f_core_clk, f_core_rst, f_rx_clk, f_rx_rst, f_tx_clk, f_tx_rst;
  logic         n_rxf_valid, n_rxf_first, n_rxf_last, f_rxf_valid, f_rxf_first, f_rxf_last;
  logic [63:0]  n_rxf_data, f_rxf_data;
  logic [3:0]   n_rxf_bytes, f_rxf_bytes;
  logic         n_rx_up, n_rx_lost, n_rx_crc, f_rx_up, f_rx_lost, f_rx_crc;
  logic         n_txf_valid = 0, n_txf_first = 0, n_txf_last = 0, f_txf_valid = 0, f_txf_first = 0, f_txf_last = 0;
  logic         n_txf_ready, f_txf_ready;
  logic         n_rxf_ready = 1'b0, f_rxf_ready = 1'b0;
  logic [127:0] n_txf_data = '0, f_txf_data = '0;
  logic [4:0]   n_txf_bytes = '0, f_txf_bytes = '0;
  logic         n_replay = 0, f_replay = 0;
  logic [15:0]  n_replay_seq = '0, f_replay_seq = '0, n_release, f_release;
  logic         n_tx_up, n_retain_lost, f_tx_up, f_retain_lost;
  logic         n_rx_reg_req = 0, n_tx_reg_req = 0, f_rx_reg_req = 0, f_tx_reg_req = 0;
  logic [15:0]  n_rx_reg_addr = '0, n_tx_reg_addr = '0, f_rx_reg_addr = '0, f_tx_reg_addr = '0;
  logic         n_rx_reg_ack, n_tx_reg_ack, f_rx_reg_ack, f_tx_reg_ack, n_lost_event, f_lost_event;
  logic [31:0]  n_rx_reg_rdata, n_tx_reg_rdata, f_rx_reg_rdata, f_tx_reg_rdata;

  link_end #(.RX_LANES(NEAR_RX), .TX_LANES(NEAR_TX)) near (
    .osc(near_osc), .reset_n(reset_n), .soft_reset(4'h0),
    .rx_clock_pin(near_rx_clock), .rx_frame_pin(near_rx_frame), .rx_data_pin(near_rx_data),
    .tx_clock_pin(near_tx_clock), .tx_frame_pin(near_tx_frame), .tx_data_pin(near_tx_data),
    .core_clk(n_core_clk), .core_rst(n_core_rst), .rx_clk(n_rx_clk), .rx_rst(n_rx_rst), .tx_clk(n_tx_clk),
    .tx_rst(n_tx_rst),
    .rxf_valid(n_rxf_valid), .rxf_ready(n_rxf_ready), .rxf_data(n_rxf_data), .rxf_first(n_rxf_first),
    .rxf_last(n_rxf_last), .rxf_bytes(n_rxf_bytes), .rx_up(n_rx_up), .rx_lost(n_rx_lost), .rx_crc_error(n_rx_crc),
    .txf_valid(n_txf_valid), .txf_ready(n_txf_ready), .txf_data(n_txf_data), .txf_first(n_txf_first),
    .txf_last(n_txf_last), .txf_bytes(n_txf_bytes),
    .tx_replay_valid(n_replay), .tx_replay_seq(n_replay_seq), .tx_release_seq(n_release),
    .tx_up(n_tx_up), .tx_retain_lost(n_retain_lost),
    .rx_reg_req(n_rx_reg_req), .rx_reg_addr(n_rx_reg_addr), .rx_reg_ack(n_rx_reg_ack), .rx_reg_rdata(n_rx_reg_rdata),
    .tx_reg_req(n_tx_reg_req), .tx_reg_addr(n_tx_reg_addr), .tx_reg_ack(n_tx_reg_ack), .tx_reg_rdata(n_tx_reg_rdata),
    .link_lost_event(n_lost_event));

  link_end #(.RX_LANES(NEAR_TX), .TX_LANES(NEAR_RX)) far (
    .osc(far_osc), .reset_n(reset_n), .soft_reset(4'h0),
    .rx_clock_pin(far_rx_clock), .rx_frame_pin(far_rx_frame), .rx_data_pin(far_rx_data),
    .tx_clock_pin(far_tx_clock), .tx_frame_pin(far_tx_frame), .tx_data_pin(far_tx_data),
    .core_clk(f_core_clk), .core_rst(f_core_rst), .rx_clk(f_rx_clk), .rx_rst(f_rx_rst), .tx_clk(f_tx_clk),
    .tx_rst(f_tx_rst),
    .rxf_valid(f_rxf_valid), .rxf_ready(f_rxf_ready), .rxf_data(f_rxf_data), .rxf_first(f_rxf_first),
    .rxf_last(f_rxf_last), .rxf_bytes(f_rxf_bytes), .rx_up(f_rx_up), .rx_lost(f_rx_lost), .rx_crc_error(f_rx_crc),
    .txf_valid(f_txf_valid), .txf_ready(f_txf_ready), .txf_data(f_txf_data), .txf_first(f_txf_first),
    .txf_last(f_txf_last), .txf_bytes(f_txf_bytes),
    .tx_replay_valid(f_replay), .tx_replay_seq(f_replay_seq), .tx_release_seq(f_release),
    .tx_up(f_tx_up), .tx_retain_lost(f_retain_lost),
    .rx_reg_req(f_rx_reg_req), .rx_reg_addr(f_rx_reg_addr), .rx_reg_ack(f_rx_reg_ack), .rx_reg_rdata(f_rx_reg_rdata),
    .tx_reg_req(f_tx_reg_req), .tx_reg_addr(f_tx_reg_addr), .tx_reg_ack(f_tx_reg_ack), .tx_reg_rdata(f_tx_reg_rdata),
    .link_lost_event(f_lost_event));

  // FRAMES
  typedef byte unsigned bytes_t[$];

  int errors = 0;

  // EYE POSITION
  // Each near lane's edges are timed against the forwarded clock at the pins, where every clock
  // edge samples, so the tap that centres the eye follows from the skew the board applied.
  localparam int  TAP_PS   = 25;             // nominal DELAYF step, as in its model
  localparam int  TAP_SLACK_PS = 50;         // two taps either way
  realtime clock_edge_at = 0;
  real     edge_cos [NEAR_RX+1], edge_sin [NEAR_RX+1];
  int      edge_count [NEAR_RX+1];
  int      near_tap [NEAR_RX+1];

  always @(posedge near_rx_clock or negedge near_rx_clock) clock_edge_at = $realtime;

  function automatic void note_edge(int l);
    real angle;
    if (clock_edge_at == 0) return;
    angle = 2.0 * 3.14159265358979 * ($realtime - clock_edge_at) / real'(UI_PS);
    edge_cos[l]   += $cos(angle);
    edge_sin[l]   += $sin(angle);
    edge_count[l] += 1;
  endfunction

  initial
    for (int l = 0; l <= NEAR_RX; l++) begin
      edge_cos[l]   = 0.0;
      edge_sin[l]   = 0.0;
      edge_count[l] = 0;
    end

  for (genvar l = 0; l < NEAR_RX; l++) begin : eye
    always @(near_rx_data[l]) note_edge(l);
    assign near_tap[l] = near.receiver_lanes.lane[l].delay.tap;
  end
  always @(near_rx_frame) note_edge(NEAR_RX);
  assign near_tap[NEAR_RX] = near.receiver_lanes.lane[NEAR_RX].delay.tap;

  // A lane's delayed edges must sit half a bit from the sampling edges, and the register must
  // report the tap the DELAYF holds.
  task automatic check_taps(string when);
    logic [31:0] value;
    for (int l = 0; l <= NEAR_RX; l++) begin
      real phase, offset;
      read_rx(1, 16'h0108 + 16'(4 * l), value);
      phase  = $atan2(edge_sin[l], edge_cos[l]) / (2.0 * 3.14159265358979) * real'(UI_PS);
      offset = phase + real'(TAP_PS * near_tap[l]) - real'(UI_PS) / 2.0;
      offset = offset - real'(UI_PS) * $floor(offset / real'(UI_PS) + 0.5);
      $display("near lane %0d %s: skew %0d ps, edges at %0.0f ps after the clock over %0d edges, DELAYF tap %0d, register tap %0d shift %0d, eye centre off by %0.0f ps",
               l, when, skew_in[l], phase, edge_count[l], near_tap[l], value[6:0], value[11:8], offset);
      if (value[6:0] != 7'(near_tap[l])) begin
        $display("FAIL near lane %0d %s: RX_LANE_DELAY tap %0d, DELAYF at %0d", l, when, value[6:0], near_tap[l]);
        errors++;
      end
      if (offset > real'(TAP_SLACK_PS) || offset < -real'(TAP_SLACK_PS)) begin
        $display("FAIL near lane %0d %s: tap %0d samples %0.0f ps from the eye centre, more than %0d", l, when,
                 near_tap[l], offset, TAP_SLACK_PS);
        errors++;
      end
    end
  endtask

  function automatic bytes_t make_frame(int kind, int seq, int length, int salt);
    bytes_t frame;
    frame.push_back(8'(kind) | ((salt % 3 == 0) ? 8'h20 : 8'h00));   // some carry ack_valid
    frame.push_back(8'(salt));
    frame.push_back(8'(seq));
    frame.push_back(8'(seq >> 8));
    frame.push_back(8'(length));
    frame.push_back(8'(length >> 8));
    frame.push_back(8'(salt * 7));
    frame.push_back(8'(salt >> 3));
    for (int i = 0; i < length; i++) frame.push_back(8'($urandom));
    return frame;
  endfunction

  // Sent frames, kept for the scoreboards: sequenced by number, the others in order.
  bytes_t near_sent_seq [TOTAL], far_sent_seq [TOTAL];
  bytes_t near_sent_other [$], far_sent_other [$];

  // RECEIVERS
  // Each receiver keeps go-back-N order like the core would: only the next expected number is accepted.
  int near_expect = 0, far_expect = 0;          // next sequence number expected by each end's receiver
  int near_dups = 0, far_dups = 0, near_cleared = 0, far_cleared = 0;
  int near_crc_seen = 0, far_crc_seen = 0;

  assign n_release = 16'(far_expect);           // the far receiver's cumulative acknowledge
  assign f_release = 16'(near_expect);

  task automatic check_frame(string name, bytes_t got, ref bytes_t sent_seq [TOTAL], ref bytes_t sent_other [$],
                             ref int expect_seq, ref int dups, ref int cleared);
    int kind = got[0] & 8'h0F;
    if (kind == 1 || kind == 2) begin
      int seq = {got[3], got[2]};
      if ($test$plusargs("dump")) $display("%0t %s: seq %0d (expecting %0d) salt %0d", $time, name, seq, expect_seq, got[1]);
      if (seq != expect_seq) begin
        dups++;
        return;
      end
      if (got.size() != sent_seq[seq].size()) begin
        $display("%s: frame %0d has %0d bytes, sent %0d", name, seq, got.size(), sent_seq[seq].size());
        errors++;
      end else begin
        for (int i = 0; i < got.size(); i++) begin
          byte unsigned want = sent_seq[seq][i];
          byte unsigned have = got[i];
          if (i == 0 && (have & 8'h30) != (want & 8'h30)) begin
            // A replayed header must come with nak and ack_valid cleared.
            if ((have & 8'h30) != 0) begin
              $display("%s: frame %0d replayed with stale flags", name, seq);
              errors++;
            end
            cleared++;
            have = have | (want & 8'h30);
          end
          if (have != want) begin
            $display("%s: frame %0d byte %0d is %02x, sent %02x", name, seq, i, have, want);
            errors++;
            break;
          end
        end
      end
      expect_seq++;
    end else begin
      bytes_t want;
      if ($test$plusargs("dump")) $display("%0t %s: unsequenced salt %0d", $time, name, got[1]);
      if (sent_other.size() == 0) begin
        $display("%s: unexpected unsequenced frame", name);
        errors++;
        return;
      end
      want = sent_other.pop_front();
      if (got != want) begin
        $display("%s: unsequenced frame differs, salt %0d expected %0d", name, got[1], want[1]);
        errors++;
      end
    end
  endtask

  bytes_t near_frame, far_frame;

  // The near core stalls a quarter of its cycles, which still drains the 450 MB/s of the inbound
  // link. The far end stands for the peer and reads every cycle. Ready is set at the falling edge for
  // the next rising edge, and the beat on the port is taken when both are high.
  always @(negedge n_core_clk) begin
    n_rxf_ready = ($urandom_range(0, 3) != 0);
    if (n_rxf_valid && n_rxf_ready) begin
      if (n_rxf_first) near_frame.delete();
      for (int i = 0; i < n_rxf_bytes; i++) near_frame.push_back(n_rxf_data[8*i +: 8]);
      if (n_rxf_last) check_frame("near rx", near_frame, far_sent_seq, far_sent_other, near_expect, near_dups,
                                  near_cleared);
    end
  end

  always @(negedge f_core_clk) begin
    f_rxf_ready = 1'b1;
    if (f_rxf_valid && f_rxf_ready) begin
      if (f_rxf_first) far_frame.delete();
      for (int i = 0; i < f_rxf_bytes; i++) far_frame.push_back(f_rxf_data[8*i +: 8]);
      if (f_rxf_last) check_frame("far rx", far_frame, near_sent_seq, near_sent_other, far_expect, far_dups,
                                  far_cleared);
    end
  end

  always @(negedge n_core_clk) if (n_rx_crc) near_crc_seen++;
  always @(negedge f_core_clk) if (f_rx_crc) far_crc_seen++;

  // SENDERS
  // Beats are driven at the falling edge and ready is read there too, so the handshake never races the clock.
  task automatic send_near(bytes_t frame);
    // The header goes alone in the first beat, the payload follows 16 bytes a beat.
    int beats = 1 + (frame.size() - 8 + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      int first_byte = (b == 0) ? 0 : 8 + 16 * (b - 1);
      int count      = (b == 0) ? 8 : ((frame.size() - first_byte > 16) ? 16 : frame.size() - first_byte);
      @(negedge n_core_clk);
      // The near core pauses now and then, inside frames too.
      while ($urandom_range(0, 3) == 0) begin
        n_txf_valid = 1'b0;
        @(negedge n_core_clk);
      end
      n_txf_valid = 1'b1;
      n_txf_first = b == 0;
      n_txf_last  = b == beats - 1;
      n_txf_bytes = 5'(count);
      for (int i = 0; i < 16; i++) n_txf_data[8*i +: 8] = (i < count) ? frame[first_byte + i] : 8'h00;
      #1;
      while (!n_txf_ready) begin
        @(negedge n_core_clk);
        #1;
      end
    end
    @(negedge n_core_clk);
    n_txf_valid = 1'b0;
  endtask

  task automatic send_far(bytes_t frame);
    // The header goes alone in the first beat, the payload follows 16 bytes a beat.
    int beats = 1 + (frame.size() - 8 + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      int first_byte = (b == 0) ? 0 : 8 + 16 * (b - 1);
      int count      = (b == 0) ? 8 : ((frame.size() - first_byte > 16) ? 16 : frame.size() - first_byte);
      @(negedge f_core_clk);
      f_txf_valid = 1'b1;
      f_txf_first = b == 0;
      f_txf_last  = b == beats - 1;
      f_txf_bytes = 5'(count);
      for (int i = 0; i < 16; i++) f_txf_data[8*i +: 8] = (i < count) ? frame[first_byte + i] : 8'h00;
      #1;
      while (!f_txf_ready) begin
        @(negedge f_core_clk);
        #1;
      end
    end
    @(negedge f_core_clk);
    f_txf_valid = 1'b0;
  endtask

  // Lengths cover the header-only frame, every word remainder and the 512-byte maximum.
  function automatic int pick_length(int n);
    int fixed [8] = '{0, 1, 2, 3, 4, 5, 512, 17};
    return (n < 8) ? fixed[n] : int'($urandom_range(1, 300));
  endfunction

  // ERROR INJECTION AND REPLAY
  // Sequenced frame 12 from the near end gets one flipped bit on data lane 3.
  localparam int CORRUPT_SEQ = 12;
  logic near_frame_start;
  int   near_starts = 0;
  bit   replay_enabled = 1;

  initial if ($test$plusargs("no_replay")) replay_enabled = 0;

  // Frame starts are counted on the near frame-lane pin, so the flip lands inside the frame's
  // first word on the wire whatever the transmitter's latency.
  int wire_starts = 0;
  bit counting    = 0;          // set once the link is up, so pattern edges are never counted
  always @(posedge near_tx_frame) if (counting) wire_starts++;

  task automatic corrupt_when_sent(int index);
    // index counts frames sent by the near end, unsequenced ones included
    wait (wire_starts == index + 1);
    #(2 * UI_PS);
    flip_out[3] = 1'b1;
    #(UI_PS);
    flip_out[3] = 1'b0;
  endtask

  always @(negedge n_tx_clk) if (near.transmitter.frame_started) near_starts++;

  // The far core answers a dropped frame with a replay request for its next expected number.
  always @(negedge f_core_clk)
    if (f_rx_crc && replay_enabled) begin
      fork
        begin
          repeat (50) @(negedge n_core_clk);
          n_replay_seq = 16'(far_expect);
          n_replay     = 1'b1;
          @(negedge n_core_clk);
          n_replay     = 1'b0;
        end
      join_none
    end

  // REGISTER READS
  // Answers are caught by clocked processes, so the task never races the one-cycle acknowledge.
  int          n_rx_answers = 0, f_rx_answers = 0, n_tx_answers = 0;
  logic [31:0] n_rx_answer, f_rx_answer, n_tx_answer;

  always @(negedge n_rx_clk) if (n_rx_reg_ack) begin n_rx_answer = n_rx_reg_rdata; n_rx_answers++; end
  always @(negedge f_rx_clk) if (f_rx_reg_ack) begin f_rx_answer = f_rx_reg_rdata; f_rx_answers++; end
  always @(negedge n_tx_clk) if (n_tx_reg_ack) begin n_tx_answer = n_tx_reg_rdata; n_tx_answers++; end

  task automatic read_rx(input bit near_end, input logic [15:0] address, output logic [31:0] value);
    if (near_end) begin
      int answers_before = n_rx_answers;
      @(negedge n_rx_clk);
      n_rx_reg_addr = address;
      n_rx_reg_req  = 1'b1;
      @(negedge n_rx_clk);
      n_rx_reg_req  = 1'b0;
      wait (n_rx_answers != answers_before);
      value = n_rx_answer;
    end else begin
      int answers_before = f_rx_answers;
      @(negedge f_rx_clk);
      f_rx_reg_addr = address;
      f_rx_reg_req  = 1'b1;
      @(negedge f_rx_clk);
      f_rx_reg_req  = 1'b0;
      wait (f_rx_answers != answers_before);
      value = f_rx_answer;
    end
  endtask

  task automatic read_tx(input logic [15:0] address, output logic [31:0] value);
    int answers_before = n_tx_answers;
    @(negedge n_tx_clk);
    n_tx_reg_addr = address;
    n_tx_reg_req  = 1'b1;
    @(negedge n_tx_clk);
    n_tx_reg_req  = 1'b0;
    wait (n_tx_answers != answers_before);
    value = n_tx_answer;
  endtask

  // TRAFFIC
  task automatic send_traffic(int first_seq, int last_seq);
    fork
      begin
        int seq = first_seq;
        for (int n = 0; seq < last_seq; n++) begin
          if (n % 5 == 4) begin
            bytes_t frame = make_frame(4, 0, 0, n);
            near_sent_other.push_back(frame);
            send_near(frame);
          end else begin
            near_sent_seq[seq] = make_frame(2 - (seq % 4 == 0 ? 1 : 0), seq, pick_length(seq), n);
            send_near(near_sent_seq[seq]);
            seq++;
          end
        end
      end
      begin
        int seq = first_seq;
        for (int n = 0; seq < last_seq; n++) begin
          if (n % 7 == 6) begin
            bytes_t frame = make_frame(3, 0, 4, n);
            far_sent_other.push_back(frame);
            send_far(frame);
          end else begin
            far_sent_seq[seq] = make_frame(2, seq, pick_length(seq), n);
            send_far(far_sent_seq[seq]);
            seq++;
          end
        end
      end
    join
  endtask

  // MAIN
  realtime up_time;
  logic [31:0] value;

  initial begin
    #(200_000);
    reset_n = 1'b1;

    // Training
    fork
      begin
        wait (n_tx_up && n_rx_up && f_tx_up && f_rx_up);
        up_time = $realtime;
      end
      begin
        int limit_us = 2000;
        void'($value$plusargs("up_limit_us=%d", limit_us));
        #(64'(limit_us) * 1_000_000);
      end
    join_any
    if (!(n_tx_up && n_rx_up && f_tx_up && f_rx_up)) begin
      $display("FAIL: link not up in time");
      $display("0 passed, 1 failed");
      $fatal(1, "link loopback failed");
    end
    $display("link up at %0.1f us", up_time / 1.0e6);
    check_taps("at first lock");

    // Traffic both ways, with a few unsequenced frames mixed in
    counting = 1;
    fork
      send_traffic(0, FRAMES);
      corrupt_when_sent(CORRUPT_SEQ + CORRUPT_SEQ / 4);
    join

    // Drain
    fork
      wait (near_expect == FRAMES && far_expect == FRAMES);
      #(200_000_000);
    join_any

    if (far_expect != FRAMES || near_expect != FRAMES) begin
      $display("far received %0d of %0d sequenced frames, near %0d", far_expect, FRAMES, near_expect);
      errors++;
    end
    if (near_sent_other.size() != 0 || far_sent_other.size() != 0) begin
      $display("unsequenced frames missing: %0d at far, %0d at near", near_sent_other.size(), far_sent_other.size());
      errors++;
    end
    if (far_crc_seen != 1 || near_crc_seen != 0) begin
      $display("CRC errors seen: far %0d, near %0d, expected 1 and 0", far_crc_seen, near_crc_seen);
      errors++;
    end
    read_rx(0, 16'h0100, value);
    if (value != 1) begin
      $display("far RX_CRC_ERRORS is %0d, expected 1", value);
      errors++;
    end
    read_tx(16'h0200, value);
    if (value != 1) begin
      $display("near TX_REPLAYS is %0d, expected 1", value);
      errors++;
    end
    if (far_cleared == 0) begin
      $display("no replayed frame with cleared flags was seen");
      errors++;
    end
    if (n_rx_lost || f_rx_lost || !n_rx_up || !f_rx_up) begin
      $display("link dropped during the test");
      errors++;
    end
    $display("far: %0d frames dropped as out of order, %0d replayed headers", far_dups, far_cleared);

    // Loss of the forwarded clock and relock
    if (!$test$plusargs("no_relock")) begin
      realtime released;
      loss_expected = 1;
      hold_clock    = 1'b1;
      fork
        wait (!n_rx_up);
        #(100_000_000);
      join_any
      #(20_000_000);
      if (n_rx_up || near_losses != 1) begin
        $display("clock loss not seen: rx_up %0b, %0d rx_lost pulses", n_rx_up, near_losses);
        errors++;
      end
      hold_clock = 1'b0;
      released   = $realtime;
      fork
        wait (n_rx_up && n_tx_up && f_rx_up && f_tx_up);
        #(1_000_000_000);
      join_any
      if (!(n_rx_up && n_tx_up && f_rx_up && f_tx_up)) begin
        $display("no relock within 1 ms of the clock's return");
        errors++;
      end else begin
        $display("relocked %0.1f us after the clock returned", ($realtime - released) / 1.0e6);
      end
      loss_expected = 0;

      // Frames the far end sent into the outage are asked for again, as the core would.
      @(negedge f_core_clk);
      f_replay_seq = 16'(near_expect);
      f_replay     = 1'b1;
      @(negedge f_core_clk);
      f_replay     = 1'b0;
      send_traffic(FRAMES, TOTAL);
      fork
        wait (near_expect == TOTAL && far_expect == TOTAL);
        #(200_000_000);
      join_any
      if (far_expect != TOTAL || near_expect != TOTAL) begin
        $display("after relock: far received %0d of %0d sequenced frames, near %0d", far_expect, TOTAL, near_expect);
        errors++;
      end
      read_rx(1, 16'h0104, value);
      if (value != 2) begin
        $display("near RX_RELOCKS is %0d, expected 2", value);
        errors++;
      end
      check_taps("after the clock loss");
    end

    // Loss of framing: the inbound frame lane is inverted until the receiver gives up and retrains.
    if (!$test$plusargs("no_relock")) begin
      realtime released;
      int      losses_before = near_losses;
      loss_expected = 1;
      flip_in[NEAR_RX] = 1'b1;
      fork
        wait (!n_rx_up);
        #(20_000_000);
      join_any
      if (n_rx_up || near_losses != losses_before + 1) begin
        $display("loss of framing not seen: rx_up %0b, %0d rx_lost pulses", n_rx_up, near_losses - losses_before);
        errors++;
      end
      flip_in[NEAR_RX] = 1'b0;
      released = $realtime;
      fork
        wait (n_rx_up && n_tx_up && f_rx_up && f_tx_up);
        #(1_000_000_000);
      join_any
      if (!(n_rx_up && n_tx_up && f_rx_up && f_tx_up)) begin
        $display("no relock within 1 ms after the loss of framing");
        errors++;
      end else begin
        $display("relocked %0.1f us after the frame lane was restored", ($realtime - released) / 1.0e6);
      end
      loss_expected = 0;
      read_rx(1, 16'h0104, value);
      if (value != 3) begin
        $display("near RX_RELOCKS is %0d, expected 3", value);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS: link loopback");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL: link loopback, %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "link loopback failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(64'(limit_us) * 1_000_000);
    $display("FAIL: time limit, near expects %0d, far expects %0d, near started %0d frames", near_expect, far_expect,
             near_starts);
    $display("0 passed, 1 failed");
    $fatal(1, "link loopback failed");
  end

  // TRACE
  initial if ($test$plusargs("trace"))
    forever begin
      #(10_000_000);
      $display("%0t near: txlock %0b txup %0b rxclk %0b rxrst %0b train %0d tap %0d locked %0b peer %0b%0b mode %0d",
               $time, near.tx_lock, near.tx_clock_up, near.rx_clock_up, n_rx_rst, near.receiver.train.state,
               near.receiver.train.tap, near.rx_locked, near.peer_training, near.peer_ready, near.transmitter.frame.mode);
      $display("%0t far:  txlock %0b txup %0b rxclk %0b rxrst %0b train %0d tap %0d locked %0b peer %0b%0b mode %0d",
               $time, far.tx_lock, far.tx_clock_up, far.rx_clock_up, f_rx_rst, far.receiver.train.state,
               far.receiver.train.tap, far.rx_locked, far.peer_training, far.peer_ready, far.transmitter.frame.mode);
    end

  // Lost link is an error at any time after training
  bit loss_expected = 0;
  int near_losses = 0;
  always @(negedge n_core_clk) if (n_rx_lost) begin
    near_losses++;
    if (!loss_expected) begin $display("near rx_lost at %0t", $time); errors++; end
  end
  always @(negedge f_core_clk) if (f_rx_lost) begin $display("far rx_lost at %0t", $time); errors++; end

endmodule
