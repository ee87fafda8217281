// LVDS output buffer

module lib_lvds_out (
  input  logic i,
  output logic p,
  output logic n
);

  OLVDS u_buf (.A(i), .Z(p), .ZN(n));

endmodule
