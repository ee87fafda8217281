// Output register model with preset

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
  // global set/reset at configuration presets Q
  initial Q = (GSR == "ENABLED") ? 1'b1 : 1'bx;

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule
