// Behavioral model of the ECP5 slice's five-input LUT multiplexer, for simulation only.
module PFUMX (
  input  ALUT,
  input  BLUT,
  input  C0,
  output Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
