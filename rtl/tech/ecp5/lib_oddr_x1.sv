// Two-bit DDR output

module lib_oddr_x1 (
  input  logic sclk,
  input  logic rst,
  input  logic d0,
  input  logic d1,
  output logic q
);

  ODDRX1F u_oddr (.SCLK(sclk), .RST(rst), .D0(d0), .D1(d1), .Q(q));

endmodule
