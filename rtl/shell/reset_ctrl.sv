// Per-domain resets, asserted asynchronously and released on each domain's own clock.
module reset_ctrl (
  input  logic       reset_n,           // board pin, asynchronous
  input  logic       mgmt_clk,
  output logic       mgmt_rst,
  input  logic [3:0] soft_reset,        // SOFT_RESET bits, mgmt domain

  input  logic       core_clk,
  input  logic       core_lock,         // asynchronous
  output logic       core_rst,
  output logic [7:0] core_epoch,        // core resets modulo 256, core domain

  input  logic       sdram_clk,
  input  logic       sdram_lock,
  output logic       sdram_rst,

  input  logic       tx_clk,
  input  logic       tx_lock,
  input  logic       tx_clock_up,       // mgmt domain, from the start-up sequencer
  output logic       tx_hold,
  output logic       tx_rst,

  input  logic       rx_clk,
  input  logic       rx_clock_up,
  input  logic       rx_clock_lost,     // mgmt domain pulse
  input  logic       framing_lost,      // rx domain pulse
  output logic       rx_hold,
  output logic       rx_rst,
  output logic       rx_stat_rst,       // rx counters, cleared by the pin and the soft reset only
  output logic       link_lost_event    // mgmt domain pulse
);

  // MANAGEMENT
  cdc_reset mgmt_reset (.clk(mgmt_clk), .rst_in(~reset_n), .rst_out(mgmt_rst));

  // The soft-reset bits are registers in the management clock, so they can drive asynchronous resets.
  logic [3:0] soft_held;
  assign soft_held = soft_reset & {4{~mgmt_rst}};

  // CORE AND SDRAM
  logic core_request;

  assign core_request = mgmt_rst | ~core_lock | soft_held[0];

  cdc_reset core_reset (.clk(core_clk), .rst_in(core_request), .rst_out(core_rst));
  cdc_reset sdram_reset (.clk(sdram_clk), .rst_in(mgmt_rst | ~sdram_lock | soft_held[1]), .rst_out(sdram_rst));

  // CORE RESET COUNT
  // The flag is set by the request itself, so a core reset shorter than a
  // mgmt cycle is still counted, and it stays set until the count has moved.
  // The count crosses in gray code, one bit changing at a time. After a very
  // short reset the core may send its first LINK_RESET before the count has
  // moved. The answer then carries the old epoch and is ignored, and the
  // repeat carries the new one.
  logic       core_seen;
  logic [2:0] core_seen_sync;
  logic [7:0] core_count, core_gray, core_gray_sync;

  always_ff @(posedge mgmt_clk or posedge core_request)
    if (core_request)           core_seen <= 1'b1;
    else if (core_seen_sync[1]) core_seen <= 1'b0;

  always_ff @(posedge mgmt_clk or posedge mgmt_rst)
    if (mgmt_rst) begin
      core_seen_sync <= '0;
      core_count     <= '0;
      core_gray      <= '0;
    end else begin
      core_seen_sync <= {core_seen_sync[1:0], core_seen};
      if (core_seen_sync[1] && !core_seen_sync[2]) begin
        core_count <= core_count + 1'b1;
        core_gray  <= (core_count + 1'b1) ^ ((core_count + 1'b1) >> 1);
      end
    end

  cdc_sync #(.WIDTH(8)) core_count_sync (.clk(core_clk), .rst(core_rst), .in(core_gray), .out(core_gray_sync));

  always_comb
    for (int i = 0; i < 8; i++) core_epoch[i] = ^(core_gray_sync >> i);

  // OUTBOUND LINK
  assign tx_hold = soft_held[3];
  cdc_reset tx_reset (.clk(tx_clk), .rst_in(mgmt_rst | ~tx_lock | soft_held[3] | ~tx_clock_up), .rst_out(tx_rst));

  // INBOUND LINK
  // Loss of framing restarts the edge clock and retrains, as loss of the forwarded clock does.
  logic       framing_lost_mgmt;
  logic [3:0] restart_count;

  cdc_event framing_event (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(framing_lost),
                           .dst_clk(mgmt_clk), .dst_rst(mgmt_rst), .dst_pulse(framing_lost_mgmt));

  always_ff @(posedge mgmt_clk or posedge mgmt_rst)
    if (mgmt_rst) begin
      restart_count   <= '0;
      link_lost_event <= 1'b0;
    end else begin
      link_lost_event <= framing_lost_mgmt | rx_clock_lost;
      if (framing_lost_mgmt)        restart_count <= 4'd15;
      else if (restart_count != '0) restart_count <= restart_count - 1'b1;
    end

  assign rx_hold = soft_held[2] | (restart_count != '0);

  cdc_reset rx_reset (.clk(rx_clk), .rst_in(mgmt_rst | rx_hold | ~rx_clock_up), .rst_out(rx_rst));
  cdc_reset rx_stat_reset (.clk(rx_clk), .rst_in(mgmt_rst | soft_held[2]), .rst_out(rx_stat_rst));

endmodule
