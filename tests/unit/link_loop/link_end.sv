// One end of the loopback: clocks, resets and a link pair with the given lane counts.
module link_end #(
  parameter int RX_LANES    = 6,
  parameter int TX_LANES    = 12,
  parameter int CHECK_WORDS = 16
) (
  input  logic                osc,
  input  logic                reset_n,
  input  logic [3:0]          soft_reset,

  input  logic                rx_clock_pin,
  input  logic                rx_frame_pin,
  input  logic [RX_LANES-1:0] rx_data_pin,
  output logic                tx_clock_pin,
  output logic                tx_frame_pin,
  output logic [TX_LANES-1:0] tx_data_pin,

  output logic                core_clk,
  output logic                core_rst,
  output logic                rx_clk,
  output logic                rx_rst,
  output logic                tx_clk,
  output logic                tx_rst,

  output logic                rxf_valid,
  input  logic                rxf_ready,
  output logic [63:0]         rxf_data,
  output logic                rxf_first,
  output logic                rxf_last,
  output logic [3:0]          rxf_bytes,
  output logic                rx_up,
  output logic                rx_lost,
  output logic                rx_crc_error,
  input  logic                txf_valid,
  output logic                txf_ready,
  input  logic [127:0]        txf_data,
  input  logic                txf_first,
  input  logic                txf_last,
  input  logic [4:0]          txf_bytes,
  input  logic                tx_replay_valid,
  input  logic [15:0]         tx_replay_seq,
  input  logic [15:0]         tx_release_seq,
  output logic                tx_up,
  output logic                tx_retain_lost,

  input  logic                rx_reg_req,
  input  logic [15:0]         rx_reg_addr,
  output logic                rx_reg_ack,
  output logic [31:0]         rx_reg_rdata,
  input  logic                tx_reg_req,
  input  logic [15:0]         tx_reg_addr,
  output logic                tx_reg_ack,
  output logic [31:0]         tx_reg_rdata,
  output logic                link_lost_event
);

  logic mgmt_rst, core_lock, sdram_clk, sdram_clk_shift, sdram_lock, tx_lock;
  logic tx_eclk_bank2, tx_eclk_bank3, tx_eclk_clock, tx_edge_rst, tx_hold, tx_clock_up;
  logic rx_eclk, rx_edge_rst, rx_hold, rx_clock_up, rx_clock_lost;
  logic sdram_rst, rx_stat_rst, framing_lost;
  logic rx_locked, peer_training, peer_ready, sending;

  clock_gen clocks (
    .osc_25m(osc), .mgmt_rst(mgmt_rst),
    .core_clk(core_clk), .core_lock(core_lock),
    .sdram_clk(sdram_clk), .sdram_clk_shift(sdram_clk_shift), .sdram_lock(sdram_lock), .tx_lock(tx_lock),
    .tx_eclk_bank2(tx_eclk_bank2), .tx_eclk_bank3(tx_eclk_bank3), .tx_eclk_clock(tx_eclk_clock),
    .tx_clk(tx_clk), .tx_edge_rst(tx_edge_rst), .tx_hold(tx_hold), .tx_clock_up(tx_clock_up),
    .rx_clk_pin(rx_clock_pin), .rx_eclk(rx_eclk), .rx_clk(rx_clk), .rx_edge_rst(rx_edge_rst),
    .rx_hold(rx_hold), .rx_clock_up(rx_clock_up), .rx_clock_lost(rx_clock_lost));

  reset_ctrl resets (
    .reset_n(reset_n), .mgmt_clk(osc), .mgmt_rst(mgmt_rst), .soft_reset(soft_reset),
    .core_clk(core_clk), .core_lock(core_lock), .core_rst(core_rst), .core_epoch(),
    .sdram_clk(sdram_clk), .sdram_lock(sdram_lock), .sdram_rst(sdram_rst),
    .tx_clk(tx_clk), .tx_lock(tx_lock), .tx_clock_up(tx_clock_up), .tx_hold(tx_hold), .tx_rst(tx_rst),
    .rx_clk(rx_clk), .rx_clock_up(rx_clock_up), .rx_clock_lost(rx_clock_lost), .framing_lost(framing_lost),
    .rx_hold(rx_hold), .rx_rst(rx_rst), .rx_stat_rst(rx_stat_rst), .link_lost_event(link_lost_event));

  logic [RX_LANES:0][3:0] raw;
  logic [RX_LANES:0]      delay_loadn, delay_move, delay_limit;
  logic                   delay_direction;
  logic [TX_LANES:0][3:0] lane_word;

  link_rx_lanes #(.LANES(RX_LANES)) receiver_lanes (
    .rx_eclk(rx_eclk), .rx_clk(rx_clk), .rx_edge_rst(rx_edge_rst), .data_pin(rx_data_pin), .frame_pin(rx_frame_pin),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .raw(raw), .delay_limit(delay_limit));

  link_rx #(.LANES(RX_LANES), .CHECK_WORDS(CHECK_WORDS)) receiver (
    .raw(raw), .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_stat_rst(rx_stat_rst),
    .rx_locked(rx_locked), .peer_training(peer_training), .peer_ready(peer_ready), .framing_lost(framing_lost),
    .reg_req(rx_reg_req), .reg_write(1'b0), .reg_addr(rx_reg_addr), .reg_wdata(32'h0),
    .reg_ack(rx_reg_ack), .reg_rdata(rx_reg_rdata),
    .core_clk(core_clk), .core_rst(core_rst),
    .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_first(rxf_first),
    .rxf_last(rxf_last), .rxf_bytes(rxf_bytes), .rx_up(rx_up), .rx_lost(rx_lost), .rx_crc_error(rx_crc_error));

  link_tx_lanes #(.LANES(TX_LANES)) transmitter_lanes (
    .tx_clk(tx_clk), .lane_eclk({(TX_LANES + 1){tx_eclk_bank2}}), .clock_eclk(tx_eclk_clock),
    .tx_edge_rst(tx_edge_rst), .lane_word(lane_word),
    .data_pin(tx_data_pin), .frame_pin(tx_frame_pin), .clock_pin(tx_clock_pin));

  link_tx #(.LANES(TX_LANES)) transmitter (
    .lane_word(lane_word),
    .tx_clk(tx_clk), .tx_rst(tx_rst),
    .rx_locked(rx_locked), .peer_training(peer_training), .peer_ready(peer_ready), .sending(sending),
    .reg_req(tx_reg_req), .reg_write(1'b0), .reg_addr(tx_reg_addr), .reg_wdata(32'h0),
    .reg_ack(tx_reg_ack), .reg_rdata(tx_reg_rdata),
    .core_clk(core_clk), .core_rst(core_rst),
    .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_first(txf_first),
    .txf_last(txf_last), .txf_bytes(txf_bytes),
    .tx_replay_valid(tx_replay_valid), .tx_replay_seq(tx_replay_seq), .tx_release_seq(tx_release_seq),
    .tx_retain_clear(1'b0), .tx_up(tx_up), .tx_retain_lost(tx_retain_lost));

endmodule
