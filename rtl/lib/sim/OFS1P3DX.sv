// Output register model

module OFS1P3DX #(
  // verilator lint_off UNUSEDPARAM
  // Global set/reset is not modelled
  parameter GSR = "ENABLED"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule
