// Shell of the companion: pins, clocks, resets, both links, SDRAM and the register port.
module hi_shell #(
  parameter int VARIANT = 0
) (
  // MANAGEMENT PINS
  input  logic          osc_25m,
  input  logic          reset_n,
  input  logic          spi_sclk,
  input  logic          spi_cs_n,
  input  logic          spi_mosi,
  output logic          spi_miso,
  output logic          spi_miso_oe,
  output logic          irq,

  // INBOUND LINK PINS (true side of each pair)
  input  logic          rx_clk_p,
  input  logic          rx_frame_p,
  input  logic [5:0]    rx_data_p,

  // OUTBOUND LINK PINS
  output logic          tx_clk_p,
  output logic          tx_frame_p,
  output logic [11:0]   tx_data_p,

  // SDRAM PINS
  output logic          sdram_clk,
  output logic          sdram_cke,
  output logic          sdram_cs_n,
  output logic          sdram_ras_n,
  output logic          sdram_cas_n,
  output logic          sdram_we_n,
  output logic [1:0]    sdram_ba,
  output logic [12:0]   sdram_a,
  output logic [3:0]    sdram_dqm,
  inout  wire  [31:0]   sdram_dq,

  // CORE SIDE
  output logic          core_clk,
  output logic          core_rst,
  output logic [7:0]    core_epoch,
  output logic          rxf_valid,
  input  logic          rxf_ready,
  output logic [63:0]   rxf_data,
  output logic          rxf_first,
  output logic          rxf_last,
  output logic [3:0]    rxf_bytes,
  output logic          rx_up,
  output logic          rx_lost,
  output logic          rx_crc_error,
  input  logic          txf_valid,
  output logic          txf_ready,
  input  logic [127:0]  txf_data,
  input  logic          txf_first,
  input  logic          txf_last,
  input  logic [4:0]    txf_bytes,
  input  logic          tx_replay_valid,
  input  logic [15:0]   tx_replay_seq,
  input  logic [15:0]   tx_release_seq,
  input  logic          tx_retain_clear,
  output logic          tx_up,
  output logic          tx_retain_lost,
  input  logic          log_valid,
  output logic          log_ready,
  input  logic [255:0]  log_data,
  output logic          reg_req,
  output logic          reg_write,
  output logic [15:0]   reg_addr,
  output logic [31:0]   reg_wdata,
  input  logic          reg_ack,
  input  logic [31:0]   reg_rdata,
  input  logic          core_irq,
  input  logic          ctx_cmd_valid,
  output logic          ctx_cmd_ready,
  input  logic          ctx_cmd_write,
  input  logic [20:0]   ctx_cmd_addr,
  input  logic [12:0]   ctx_cmd_beats,
  input  logic          ctx_wr_valid,
  output logic          ctx_wr_ready,
  input  logic [63:0]   ctx_wr_data,
  output logic          ctx_rd_valid,
  input  logic          ctx_rd_ready,
  output logic [63:0]   ctx_rd_data,
  output logic          ctx_lost
);

  // CLOCKS
  logic mgmt_rst, core_lock, sdram_clk_int, sdram_clk_shift, sdram_lock, tx_lock;
  logic tx_eclk_bank2, tx_eclk_bank3, tx_eclk_clock, tx_clk, tx_edge_rst, tx_hold, tx_clock_up;
  logic rx_eclk, rx_clk, rx_edge_rst, rx_hold, rx_clock_up, rx_clock_lost;

  clock_gen clocks (
    .osc_25m(osc_25m), .mgmt_rst(mgmt_rst),
    .core_clk(core_clk), .core_lock(core_lock),
    .sdram_clk(sdram_clk_int), .sdram_clk_shift(sdram_clk_shift), .sdram_lock(sdram_lock), .tx_lock(tx_lock),
    .tx_eclk_bank2(tx_eclk_bank2), .tx_eclk_bank3(tx_eclk_bank3), .tx_eclk_clock(tx_eclk_clock),
    .tx_clk(tx_clk), .tx_edge_rst(tx_edge_rst), .tx_hold(tx_hold), .tx_clock_up(tx_clock_up),
    .rx_clk_pin(rx_clk_p), .rx_eclk(rx_eclk), .rx_clk(rx_clk), .rx_edge_rst(rx_edge_rst),
    .rx_hold(rx_hold), .rx_clock_up(rx_clock_up), .rx_clock_lost(rx_clock_lost));

  // RESETS
  logic [3:0] soft_reset;
  logic       sdram_rst, tx_rst, rx_rst, rx_stat_rst, framing_lost, link_lost_event;

  reset_ctrl resets (
    .reset_n(reset_n), .mgmt_clk(osc_25m), .mgmt_rst(mgmt_rst), .soft_reset(soft_reset),
    .core_clk(core_clk), .core_lock(core_lock), .core_rst(core_rst), .core_epoch(core_epoch),
    .sdram_clk(sdram_clk_int), .sdram_lock(sdram_lock), .sdram_rst(sdram_rst),
    .tx_clk(tx_clk), .tx_lock(tx_lock), .tx_clock_up(tx_clock_up), .tx_hold(tx_hold), .tx_rst(tx_rst),
    .rx_clk(rx_clk), .rx_clock_up(rx_clock_up), .rx_clock_lost(rx_clock_lost), .framing_lost(framing_lost),
    .rx_hold(rx_hold), .rx_rst(rx_rst), .rx_stat_rst(rx_stat_rst), .link_lost_event(link_lost_event));

  // REGISTER BRIDGE
  // Targets: 0 core, 1 sdram, 2 rx, 3 tx.
  logic [3:0]  dom_req, dom_ack;
  logic        dom_write;
  logic [15:0] dom_addr;
  logic [31:0] dom_wdata;
  logic [31:0] dom_rdata [4];
  logic [6:0]  clock_status;

  spi_regs #(.VARIANT(VARIANT)) registers (
    .mgmt_clk(osc_25m), .mgmt_rst(mgmt_rst),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
    .irq(irq), .soft_reset(soft_reset), .clock_status(clock_status), .link_lost_event(link_lost_event),
    .core_irq(core_irq),
    .dom_clk({tx_clk, rx_clk, sdram_clk_int, core_clk}), .dom_rst({tx_rst, rx_rst, sdram_rst, core_rst}),
    .dom_req(dom_req), .dom_write(dom_write), .dom_addr(dom_addr), .dom_wdata(dom_wdata),
    .dom_ack(dom_ack), .dom_rdata(dom_rdata));

  assign reg_req      = dom_req[0];
  assign reg_write    = dom_write;
  assign reg_addr     = dom_addr;
  assign reg_wdata    = dom_wdata;
  assign dom_ack[0]   = reg_ack;
  assign dom_rdata[0] = reg_rdata;

  // INBOUND LINK
  logic rx_locked, peer_training, peer_ready, sending;

  logic [6:0][3:0] rx_raw;
  logic [6:0]      rx_delay_loadn, rx_delay_move, rx_delay_limit;
  logic            rx_delay_direction;

  link_rx_lanes #(.LANES(6)) receiver_lanes (
    .rx_eclk(rx_eclk), .rx_clk(rx_clk), .rx_edge_rst(rx_edge_rst), .data_pin(rx_data_p), .frame_pin(rx_frame_p),
    .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move), .delay_direction(rx_delay_direction),
    .raw(rx_raw), .delay_limit(rx_delay_limit));

  link_rx #(.LANES(6)) receiver (
    .raw(rx_raw), .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move), .delay_direction(rx_delay_direction),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_stat_rst(rx_stat_rst),
    .rx_locked(rx_locked), .peer_training(peer_training), .peer_ready(peer_ready), .framing_lost(framing_lost),
    .reg_req(dom_req[2]), .reg_write(dom_write), .reg_addr(dom_addr), .reg_wdata(dom_wdata),
    .reg_ack(dom_ack[2]), .reg_rdata(dom_rdata[2]),
    .core_clk(core_clk), .core_rst(core_rst),
    .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_first(rxf_first),
    .rxf_last(rxf_last), .rxf_bytes(rxf_bytes), .rx_up(rx_up), .rx_lost(rx_lost), .rx_crc_error(rx_crc_error));

  // OUTBOUND LINK
  // Data lanes 0 to 7 are in bank 2. Lanes 8 to 11, the frame lane and the clock are in bank 3.
  logic [12:0]      lane_eclk;
  logic [12:0][3:0] tx_lane_word;

  assign lane_eclk = {{5{tx_eclk_bank3}}, {8{tx_eclk_bank2}}};

  link_tx_lanes #(.LANES(12)) transmitter_lanes (
    .tx_clk(tx_clk), .lane_eclk(lane_eclk), .clock_eclk(tx_eclk_clock), .tx_edge_rst(tx_edge_rst),
    .lane_word(tx_lane_word), .data_pin(tx_data_p), .frame_pin(tx_frame_p), .clock_pin(tx_clk_p));

  link_tx #(.LANES(12)) transmitter (
    .lane_word(tx_lane_word),
    .tx_clk(tx_clk), .tx_rst(tx_rst),
    .rx_locked(rx_locked), .peer_training(peer_training), .peer_ready(peer_ready), .sending(sending),
    .reg_req(dom_req[3]), .reg_write(dom_write), .reg_addr(dom_addr), .reg_wdata(dom_wdata),
    .reg_ack(dom_ack[3]), .reg_rdata(dom_rdata[3]),
    .core_clk(core_clk), .core_rst(core_rst),
    .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_first(txf_first),
    .txf_last(txf_last), .txf_bytes(txf_bytes),
    .tx_replay_valid(tx_replay_valid), .tx_replay_seq(tx_replay_seq), .tx_release_seq(tx_release_seq),
    .tx_retain_clear(tx_retain_clear), .tx_up(tx_up), .tx_retain_lost(tx_retain_lost));

  // SDRAM
  sdram_ctrl memory (
    .clk(sdram_clk_int), .rst(sdram_rst), .clk_shift(sdram_clk_shift),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .core_clk(core_clk), .core_rst(core_rst),
    .log_valid(log_valid), .log_ready(log_ready), .log_data(log_data),
    .ctx_cmd_valid(ctx_cmd_valid), .ctx_cmd_ready(ctx_cmd_ready), .ctx_cmd_write(ctx_cmd_write),
    .ctx_cmd_addr(ctx_cmd_addr), .ctx_cmd_beats(ctx_cmd_beats),
    .ctx_wr_valid(ctx_wr_valid), .ctx_wr_ready(ctx_wr_ready), .ctx_wr_data(ctx_wr_data),
    .ctx_rd_valid(ctx_rd_valid), .ctx_rd_ready(ctx_rd_ready), .ctx_rd_data(ctx_rd_data),
    .ctx_lost(ctx_lost),
    .reg_req(dom_req[1]), .reg_write(dom_write), .reg_addr(dom_addr), .reg_wdata(dom_wdata),
    .reg_ack(dom_ack[1]), .reg_rdata(dom_rdata[1]));

  // CLOCK STATUS
  // Bits: 0 core lock, 1 sdram lock, 2 tx lock, 3 forwarded clock, 4 rx locked, 5 peer locked, 6 link up.
  logic [6:0] status_async;

  assign status_async = {rx_locked & sending, peer_ready, rx_locked, rx_clock_up, tx_lock, sdram_lock, core_lock};

  cdc_sync #(.WIDTH(7)) status_sync (.clk(osc_25m), .rst(mgmt_rst), .in(status_async), .out(clock_status));

  logic unused;
  assign unused = ^rx_delay_limit;

endmodule
