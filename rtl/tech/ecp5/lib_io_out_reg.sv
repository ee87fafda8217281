// Output pin with I/O cell register

module lib_io_out_reg #(
  parameter int           W    = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] pin
);

  logic [W-1:0] pad;

  // A bit whose INIT is 1 gets the preset register, which the global
  // set/reset of configuration leaves at 1, so the pin is high before the
  // first clock edge. The other bits start at 0.
  for (genvar i = 0; i < W; i++) begin : g_bit
    if (INIT[i]) begin : g_set
      OFS1P3BX u_reg (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pad[i]));
    end else begin : g_clear
      OFS1P3DX u_reg (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad[i]));
    end
    OB u_buf (.I(pad[i]), .O(pin[i]));
  end

endmodule
