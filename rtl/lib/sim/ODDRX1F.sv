// DDR x1 output model

module ODDRX1F #(
  // verilator lint_off UNUSEDPARAM
  // Global set/reset is not modelled
  parameter GSR = "ENABLED"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first;
  logic second;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule
