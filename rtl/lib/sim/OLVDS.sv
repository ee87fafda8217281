// LVDS output buffer model

module OLVDS (
  input  logic A,
  output logic Z,
  output logic ZN
);
  assign Z  = A;
  assign ZN = !A;
endmodule
