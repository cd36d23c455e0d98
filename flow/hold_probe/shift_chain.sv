// Long shift register whose clock is kept off the global network, so clock skew beats the short data paths.
module shift_chain (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1999:0] chain;

  always_ff @(posedge clk) chain <= {chain[1998:0], d};

  assign q = chain[1999];

endmodule
