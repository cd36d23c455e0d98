// Outbound link transmitter: retain and replay in the core clock, word building in the tx clock.
module link_tx #(
  parameter int          LANES         = 12,
  parameter logic [15:0] TRAIN_PATTERN = 16'h155B,
  parameter logic [15:0] LOCK_PATTERN  = 16'h2B4D
) (
  // lane cells, frame lane last
  output logic [LANES:0][3:0] lane_word,

  // tx domain
  input  logic             tx_clk,
  input  logic             tx_rst,
  input  logic             rx_locked,        // receiver state, asynchronous here
  input  logic             peer_training,
  input  logic             peer_ready,
  output logic             sending,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // core domain
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             txf_valid,
  output logic             txf_ready,
  input  logic [127:0]     txf_data,
  input  logic             txf_first,
  input  logic             txf_last,
  input  logic [4:0]       txf_bytes,
  input  logic             tx_replay_valid,
  input  logic [15:0]      tx_replay_seq,
  input  logic [15:0]      tx_release_seq,
  input  logic             tx_retain_clear,
  output logic             tx_up,
  output logic             tx_retain_lost
);

  // RETAIN AND REPLAY
  // The retain ring lives in the core clock and is cleared by a tx reset as well.
  logic         retain_rst, tx_held, held_before;
  logic         store_valid, store_ready, replay_started;
  logic [134:0] store_beat;
  logic         clear;

  cdc_reset retain_reset (.clk(core_clk), .rst_in(core_rst | tx_rst), .rst_out(retain_rst));
  cdc_reset held_reset (.clk(core_clk), .rst_in(tx_rst), .rst_out(tx_held));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) clear <= 1'b0;
    else          clear <= tx_retain_clear;

  link_tx_retain retain (
    .clk(core_clk), .rst(retain_rst), .clear(clear),
    .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_first(txf_first),
    .txf_last(txf_last), .txf_bytes(txf_bytes),
    .tx_replay_valid(tx_replay_valid), .tx_replay_seq(tx_replay_seq), .tx_release_seq(tx_release_seq),
    .out_valid(store_valid), .out_ready(store_ready), .out_beat(store_beat),
    .replay_started(replay_started));

  // CROSSING
  // A clear resets the crossing as a core reset does. The frame builder's intake takes the
  // crossing's own read reset, so it never starts a frame from a beat that the reset has taken
  // away.
  logic         beat_valid, beat_ready;
  logic [134:0] beat;
  logic [5:0]   beat_level;
  logic         dropped;
  logic [4:0]   unused_read_seen, unused_written_seen;
  logic         intake_rst;

  cdc_fifo #(.WIDTH(135), .DEPTH(16), .STYLE("distributed")) crossing (
    .wr_clk(core_clk), .wr_rst(retain_rst | clear), .wr_valid(store_valid), .wr_ready(store_ready), .wr_data(store_beat),
    .wr_commit(1'b0), .wr_discard(1'b0), .wr_dropped(dropped), .read_seen(unused_read_seen),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_valid(beat_valid), .rd_ready(beat_ready), .rd_data(beat),
    .rd_level(beat_level), .written_seen(unused_written_seen), .rd_resetting(intake_rst));

  // WORDS
  logic [4*LANES-1:0] data_word;
  logic [3:0]         frame_word;
  logic               frame_started, underflow;

  link_tx_frame #(.LANES(LANES), .TRAIN_PATTERN(TRAIN_PATTERN), .LOCK_PATTERN(LOCK_PATTERN)) frame (
    .clk(tx_clk), .rst(tx_rst), .intake_rst(intake_rst),
    .rx_locked(rx_locked), .peer_training(peer_training), .peer_ready(peer_ready),
    .beat_valid(beat_valid), .beat_ready(beat_ready), .beat(beat), .beat_level(beat_level),
    .data_word(data_word), .frame_word(frame_word), .sending(sending),
    .frame_started(frame_started), .underflow(underflow));

  assign lane_word = {frame_word, data_word};

  // CORE STATUS
  logic sending_core;

  cdc_sync sending_sync (.clk(core_clk), .rst(retain_rst), .in(sending), .out(sending_core));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tx_up          <= 1'b0;
      held_before    <= 1'b1;
      tx_retain_lost <= 1'b0;
    end else begin
      tx_up          <= sending_core;
      held_before    <= tx_held;
      tx_retain_lost <= held_before && !tx_held;
    end

  // REGISTERS
  // The counters outlive a core reset, which clears the replay crossing and
  // the crossing FIFO's read side, and so replay_tx and frame_started, at
  // any instant. Both pulses pass two flip-flops of the tx reset before they
  // are counted, so a reset next to a clock edge drops or keeps the whole
  // event and never splits the count.
  logic [31:0] replays, frames_sent;
  logic        replay_tx, replay_counted, frame_counted;

  cdc_event replay_event (.src_clk(core_clk), .src_rst(retain_rst), .src_pulse(replay_started),
                          .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_pulse(replay_tx));
  cdc_sync replay_sync (.clk(tx_clk), .rst(tx_rst), .in(replay_tx), .out(replay_counted));
  cdc_sync frame_sync (.clk(tx_clk), .rst(tx_rst), .in(frame_started), .out(frame_counted));

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      replays     <= '0;
      frames_sent <= '0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      if (replay_counted) replays    <= replays + 1'b1;
      if (frame_counted)  frames_sent <= frames_sent + 1'b1;
      reg_ack   <= reg_req;
      reg_rdata <= '0;
      if (reg_req && !reg_write) begin
        if (reg_addr[7:0] == 8'h00) reg_rdata <= replays;
        if (reg_addr[7:0] == 8'h04) reg_rdata <= frames_sent;
      end
    end

  logic unused;
  assign unused = ^{reg_wdata, reg_addr[15:8], underflow, dropped};

endmodule
