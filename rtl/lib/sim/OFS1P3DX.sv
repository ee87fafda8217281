// Output register model

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  // global set/reset at configuration clears Q
  initial Q = (GSR == "ENABLED") ? 1'b0 : 1'bx;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule
