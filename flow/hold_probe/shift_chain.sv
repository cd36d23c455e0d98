// Long shift register whose clock is kept off the global network, so clock skew beats the short data paths.
module shift_chain (
  input  logic clk,
  input  logic reference_clock,
  input  logic d,
  output logic q,
  output logic q_reference
);

  logic [1999:0] chain;
  logic [7:0]    count;

  always_ff @(posedge clk) chain <= {chain[1998:0], d};

  // A second clock with a longer name, so nextpnr pads the clock names
  always_ff @(posedge reference_clock) count <= count + 8'd1;

  assign q = chain[1999];
  assign q_reference = count[7];

endmodule
