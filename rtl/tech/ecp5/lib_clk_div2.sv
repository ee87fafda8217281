// Edge clock divide by two

module lib_clk_div2 (
  input  logic clki,
  input  logic rst,
  output logic cdivx
);

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI(clki), .RST(rst), .ALIGNWD(1'b0), .CDIVX(cdivx)
  );

endmodule
