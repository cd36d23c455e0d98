// Known reset crossings and known safe paths for the reset-domain crossing check.
module rdc_case (
  input  logic       clk,
  input  logic       other_clk,
  input  logic       reset_n,
  input  logic       hold,         // asynchronous
  input  logic       loss,         // asynchronous
  input  logic       edge_reset,   // asserted only with loss
  input  logic       pulse,
  output logic [7:0] count,
  output logic [3:0] follow,
  output logic       sample,
  output logic       tracker,
  output logic       flag,
  output logic       caught,
  output logic       plain
);

  // RESETS
  logic base_rst, link_rst, stat_rst, local_rst, far_rst, expired;

  cdc_reset base_reset (.clk(clk), .rst_in(~reset_n), .rst_out(base_rst));
  cdc_reset link_reset (.clk(clk), .rst_in(base_rst | loss), .rst_out(link_rst));
  cdc_reset stat_reset (.clk(clk), .rst_in(base_rst | hold), .rst_out(stat_rst));
  cdc_reset local_reset (.clk(clk), .rst_in(base_rst | expired), .rst_out(local_rst));
  cdc_reset far_reset (.clk(other_clk), .rst_in(hold), .rst_out(far_rst));

  // CROSSINGS
  // A counter enabled by a pulse that the link reset clears, and a flag fed by the counter.
  logic event_seen;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) event_seen <= 1'b0;
    else          event_seen <= pulse;

  always_ff @(posedge clk or posedge stat_rst)
    if (stat_rst)        count <= '0;
    else if (event_seen) count <= count + 1'b1;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) sample <= 1'b0;
    else          sample <= count[0];

  // SAFE PATHS
  // From a reset that the table ties to the link reset.
  logic gear;

  always_ff @(posedge clk or posedge edge_reset)
    if (edge_reset) gear <= 1'b0;
    else            gear <= pulse;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) follow <= '0;
    else          follow <= {follow[2:0], gear};

  // From the base reset, which asserts the link reset through its synchronizer.
  logic base_flag;

  always_ff @(posedge clk or posedge base_rst)
    if (base_rst) base_flag <= 1'b0;
    else          base_flag <= pulse;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) tracker <= 1'b0;
    else          tracker <= base_flag ^ tracker;

  // From a reset that a register of the same clock asserts.
  logic [3:0] timer;
  logic       local_flop;

  always_ff @(posedge clk or posedge base_rst)
    if (base_rst) timer <= '0;
    else          timer <= timer + 1'b1;

  assign expired = timer == 4'hF;

  always_ff @(posedge clk or posedge local_rst)
    if (local_rst) local_flop <= 1'b0;
    else           local_flop <= pulse;

  always_ff @(posedge clk or posedge base_rst)
    if (base_rst) flag <= 1'b0;
    else          flag <= local_flop;

  // From another clock, which is a clock crossing and out of scope.
  logic far_flop;

  always_ff @(posedge other_clk or posedge far_rst)
    if (far_rst) far_flop <= 1'b0;
    else         far_flop <= pulse;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) caught <= 1'b0;
    else          caught <= far_flop;

  // Into a register without a reset, which the check does not take as a destination.
  always_ff @(posedge clk)
    plain <= event_seen;

endmodule
