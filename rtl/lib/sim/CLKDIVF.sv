// Clock divider model

module CLKDIVF #(
  // verilator lint_off UNUSEDPARAM
  // Global set/reset is not modelled
  parameter GSR = "DISABLED",
  // verilator lint_on UNUSEDPARAM
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int HALF = (DIV == "4.0") ? 2 : 1;

  // Count input cycles; ALIGNWD holds the count for one cycle to slip a word
  int count;

  initial begin
    if (DIV != "2.0" && DIV != "4.0") $fatal(1, "CLKDIVF model supports DIV 2.0 and 4.0 only");
    CDIVX = 1'b0;
    count = 0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count <= 0;
      CDIVX <= 1'b0;
    end else if (!ALIGNWD) begin
      if (count == HALF - 1) begin
        count <= 0;
        CDIVX <= !CDIVX;
      end else begin
        count <= count + 1;
      end
    end
  end

endmodule
