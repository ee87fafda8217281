// LVDS input buffer

module lib_lvds_in (
  input  logic p,
  input  logic n,
  output logic o
);

  ILVDS u_buf (.A(p), .AN(n), .Z(o));

endmodule
