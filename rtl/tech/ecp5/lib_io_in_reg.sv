// Input pin with I/O cell register

module lib_io_in_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] pin,
  output logic [W-1:0] q
);

  logic [W-1:0] pad;

  for (genvar i = 0; i < W; i++) begin : g_bit
    IB u_buf (.I(pin[i]), .O(pad[i]));
    IFS1P3DX u_reg (.D(pad[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i]));
  end

endmodule
