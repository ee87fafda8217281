// Output pin with I/O cell register

module lib_io_out_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] pin
);

  logic [W-1:0] pad;

  for (genvar i = 0; i < W; i++) begin : g_bit
    OFS1P3DX u_reg (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad[i]));
    OB u_buf (.I(pad[i]), .O(pin[i]));
  end

endmodule
