// Inbound link receiver: training, framing and the crossing into the core clock.
module link_rx #(
  parameter int          LANES         = 6,
  parameter logic [15:0] TRAIN_PATTERN = 16'h155B,
  parameter logic [15:0] LOCK_PATTERN  = 16'h2B4D,
  parameter int          SETTLE_WORDS  = 8,
  parameter int          CHECK_WORDS   = 64,
  parameter int          LOSS_RUN      = 8
) (
  // lane cells, frame lane last
  input  logic [LANES:0][3:0] raw,
  output logic [LANES:0]      delay_loadn,
  output logic [LANES:0]      delay_move,
  output logic                delay_direction,

  // rx domain
  input  logic             rx_clk,
  input  logic             rx_rst,
  input  logic             rx_stat_rst,       // counters only
  output logic             rx_locked,
  output logic             peer_training,
  output logic             peer_ready,
  output logic             framing_lost,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // core domain
  input  logic             core_clk,
  input  logic             core_rst,
  output logic             rxf_valid,
  input  logic             rxf_ready,
  output logic [63:0]      rxf_data,
  output logic             rxf_first,
  output logic             rxf_last,
  output logic [3:0]       rxf_bytes,
  output logic             rx_up,
  output logic             rx_lost,
  output logic             rx_crc_error
);

  localparam int NL = LANES + 1;

  // TRAINING
  logic [4*LANES-1:0] data_word;
  logic [3:0]         frame_word;
  logic               relock;
  logic [NL-1:0][6:0] lane_tap;
  logic [NL-1:0][3:0] lane_shift;

  link_rx_train #(
    .LANES(LANES), .TRAIN_PATTERN(TRAIN_PATTERN), .LOCK_PATTERN(LOCK_PATTERN),
    .SETTLE_WORDS(SETTLE_WORDS), .CHECK_WORDS(CHECK_WORDS)
  ) train (
    .clk(rx_clk), .rst(rx_rst), .raw(raw),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .data_word(data_word), .frame_word(frame_word), .locked(rx_locked), .relock(relock),
    .lane_tap(lane_tap), .lane_shift(lane_shift));

  // FRAMING
  logic        beat_valid, beat_ready, frame_commit, frame_discard, frame_good, crc_error;
  logic [69:0] beat;

  link_rx_frame #(
    .LANES(LANES), .TRAIN_PATTERN(TRAIN_PATTERN), .LOCK_PATTERN(LOCK_PATTERN), .LOSS_RUN(LOSS_RUN)
  ) frame (
    .clk(rx_clk), .rst(rx_rst), .locked(rx_locked), .data_word(data_word), .frame_word(frame_word),
    .beat_valid(beat_valid), .beat(beat),
    .frame_commit(frame_commit), .frame_discard(frame_discard), .frame_good(frame_good),
    .crc_error(crc_error), .framing_lost(framing_lost),
    .peer_training(peer_training), .peer_ready(peer_ready));

  // CROSSING
  // The buffer holds a frame until its CRC has passed, so only good frames become visible to the core.
  logic [69:0] out_beat;
  logic        dropped;
  logic [10:0] level;
  logic [9:0]  unused_read_seen, unused_written_seen;
  logic        unused_resetting;

  cdc_fifo #(.WIDTH(70), .DEPTH(512), .COMMIT(1'b1), .STYLE("block")) buffer (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_valid(beat_valid), .wr_ready(beat_ready), .wr_data(beat),
    .wr_commit(frame_commit), .wr_discard(frame_discard), .wr_dropped(dropped), .read_seen(unused_read_seen),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rxf_valid), .rd_ready(rxf_ready), .rd_data(out_beat),
    .rd_level(level), .written_seen(unused_written_seen), .rd_resetting(unused_resetting));

  assign rxf_data  = out_beat[63:0];
  assign rxf_bytes = out_beat[67:64];
  assign rxf_first = out_beat[68];
  assign rxf_last  = out_beat[69];

  // CORE STATUS
  logic locked_core, up_before;

  cdc_sync locked_sync (.clk(core_clk), .rst(core_rst), .in(rx_locked), .out(locked_core));
  cdc_event crc_event (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(crc_error),
                       .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(rx_crc_error));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      rx_up     <= 1'b0;
      up_before <= 1'b0;
      rx_lost   <= 1'b0;
    end else begin
      rx_up     <= locked_core;
      up_before <= rx_up;
      rx_lost   <= up_before && !rx_up;
    end

  // REGISTERS
  // The counters outlive the rx reset, which clears crc_error and relock at
  // any instant. Both pulses are taken through two flip-flops of the
  // counters' own reset first, so a reset that lands next to a clock edge
  // can only drop or keep the whole event and never splits the count.
  logic [31:0] crc_errors, relocks;
  logic        crc_counted, relock_counted;

  cdc_sync crc_sync (.clk(rx_clk), .rst(rx_stat_rst), .in(crc_error), .out(crc_counted));
  cdc_sync relock_sync (.clk(rx_clk), .rst(rx_stat_rst), .in(relock), .out(relock_counted));

  always_ff @(posedge rx_clk or posedge rx_stat_rst)
    if (rx_stat_rst) begin
      crc_errors <= '0;
      relocks    <= '0;
    end else begin
      if (crc_counted)    crc_errors <= crc_errors + 1'b1;
      if (relock_counted) relocks    <= relocks + 1'b1;
    end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= '0;
      if (reg_req && !reg_write) begin
        if (reg_addr[7:0] == 8'h00) reg_rdata <= crc_errors;
        if (reg_addr[7:0] == 8'h04) reg_rdata <= relocks;
        for (int l = 0; l < NL; l++)
          if (reg_addr[7:0] == 8'(8'h08 + 4 * l)) reg_rdata <= {20'h0, lane_shift[l], 1'b0, lane_tap[l]};
      end
    end

  logic unused;
  assign unused = ^{reg_wdata, reg_addr[15:8], frame_good, dropped, level, beat_ready};

endmodule
