// Four-bit DDR input gearing

module lib_iddr_x2 (
  input  logic       d,
  input  logic       eclk,
  input  logic       sclk,
  input  logic       rst,
  input  logic       alignwd,
  output logic [3:0] q
);

  IDDRX2F u_iddr (
    .D(d), .SCLK(sclk), .ECLK(eclk), .RST(rst), .ALIGNWD(alignwd),
    .Q3(q[3]), .Q2(q[2]), .Q1(q[1]), .Q0(q[0])
  );

endmodule
