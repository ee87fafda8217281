// LVDS input buffer model

module ILVDS (
  input  logic A,
  input  logic AN,
  output logic Z
);
  // Pass the true side only while the pair is complementary
  assign Z = (A !== AN) ? A : 1'bx;
endmodule
