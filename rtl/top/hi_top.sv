// Top level of the decompression companion: pins, shell and core.
module hi_top #(
  parameter int VARIANT = 0
) (
  input  logic        osc_25m,
  input  logic        reset_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output tri          spi_miso,
  output tri          irq_n,

  // A differential pair appears as its true-side port. The I/O buffer uses both pins.
  input  logic        rx_clk_p,
  input  logic        rx_frame_p,
  input  logic [5:0]  rx_data_p,
  output logic        tx_clk_p,
  output logic        tx_frame_p,
  output logic [11:0] tx_data_p,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // SHELL AND CORE PORTS
  logic         core_clk, core_rst;
  logic [7:0]   core_epoch;
  logic         rxf_valid, rxf_ready, rxf_first, rxf_last;
  logic [63:0]  rxf_data;
  logic [3:0]   rxf_bytes;
  logic         rx_up, rx_lost, rx_crc_error;
  logic         txf_valid, txf_ready, txf_first, txf_last;
  logic [127:0] txf_data;
  logic [4:0]   txf_bytes;
  logic         tx_replay_valid;
  logic [15:0]  tx_replay_seq, tx_release_seq;
  logic         tx_retain_clear, tx_up, tx_retain_lost;
  logic         log_valid, log_ready;
  logic [255:0] log_data;
  logic         reg_req, reg_write, reg_ack;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata, reg_rdata;
  logic         core_irq;
  logic         ctx_cmd_valid, ctx_cmd_ready, ctx_cmd_write;
  logic [20:0]  ctx_cmd_addr;
  logic [12:0]  ctx_cmd_beats;
  logic         ctx_wr_valid, ctx_wr_ready, ctx_rd_valid, ctx_rd_ready, ctx_lost;
  logic [63:0]  ctx_wr_data, ctx_rd_data;

  // PIN BUFFERS
  logic miso, miso_oe, irq;

  assign spi_miso = miso_oe ? miso : 1'bz;
  assign irq_n    = irq ? 1'b0 : 1'bz;

  hi_shell #(.VARIANT(VARIANT)) shell (
    .osc_25m(osc_25m), .reset_n(reset_n),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(miso), .spi_miso_oe(miso_oe),
    .irq(irq),
    .rx_clk_p(rx_clk_p), .rx_frame_p(rx_frame_p), .rx_data_p(rx_data_p),
    .tx_clk_p(tx_clk_p), .tx_frame_p(tx_frame_p), .tx_data_p(tx_data_p),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .core_clk(core_clk), .core_rst(core_rst), .core_epoch(core_epoch),
    .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_first(rxf_first),
    .rxf_last(rxf_last), .rxf_bytes(rxf_bytes), .rx_up(rx_up), .rx_lost(rx_lost), .rx_crc_error(rx_crc_error),
    .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_first(txf_first),
    .txf_last(txf_last), .txf_bytes(txf_bytes),
    .tx_replay_valid(tx_replay_valid), .tx_replay_seq(tx_replay_seq), .tx_release_seq(tx_release_seq),
    .tx_retain_clear(tx_retain_clear), .tx_up(tx_up), .tx_retain_lost(tx_retain_lost),
    .log_valid(log_valid), .log_ready(log_ready), .log_data(log_data),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .core_irq(core_irq),
    .ctx_cmd_valid(ctx_cmd_valid), .ctx_cmd_ready(ctx_cmd_ready), .ctx_cmd_write(ctx_cmd_write),
    .ctx_cmd_addr(ctx_cmd_addr), .ctx_cmd_beats(ctx_cmd_beats),
    .ctx_wr_valid(ctx_wr_valid), .ctx_wr_ready(ctx_wr_ready), .ctx_wr_data(ctx_wr_data),
    .ctx_rd_valid(ctx_rd_valid), .ctx_rd_ready(ctx_rd_ready), .ctx_rd_data(ctx_rd_data), .ctx_lost(ctx_lost));

  hi_core #(.VARIANT(VARIANT)) core (
    .core_clk(core_clk), .core_rst(core_rst), .core_epoch(core_epoch),
    .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_first(rxf_first),
    .rxf_last(rxf_last), .rxf_bytes(rxf_bytes), .rx_up(rx_up), .rx_lost(rx_lost), .rx_crc_error(rx_crc_error),
    .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_first(txf_first),
    .txf_last(txf_last), .txf_bytes(txf_bytes),
    .tx_replay_valid(tx_replay_valid), .tx_replay_seq(tx_replay_seq), .tx_release_seq(tx_release_seq),
    .tx_retain_clear(tx_retain_clear), .tx_up(tx_up), .tx_retain_lost(tx_retain_lost),
    .log_valid(log_valid), .log_ready(log_ready), .log_data(log_data),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .irq(core_irq),
    .ctx_cmd_valid(ctx_cmd_valid), .ctx_cmd_ready(ctx_cmd_ready), .ctx_cmd_write(ctx_cmd_write),
    .ctx_cmd_addr(ctx_cmd_addr), .ctx_cmd_beats(ctx_cmd_beats),
    .ctx_wr_valid(ctx_wr_valid), .ctx_wr_ready(ctx_wr_ready), .ctx_wr_data(ctx_wr_data),
    .ctx_rd_valid(ctx_rd_valid), .ctx_rd_ready(ctx_rd_ready), .ctx_rd_data(ctx_rd_data), .ctx_lost(ctx_lost));

endmodule
