// DDR x2 input gearing model

module IDDRX2F #(
  // verilator lint_off UNUSEDPARAM
  // Global set/reset is not modelled
  parameter GSR = "ENABLED"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  // history[0] is the newest bit; ALIGNWD moves the word boundary one bit later
  logic [7:0] history;
  logic [1:0] offset;
  logic [3:0] word;

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) history <= '0;
    else     history <= {history[6:0], D};
  end

  always_comb begin
    for (int i = 0; i < 4; i++) word[i] = history[3 - i + int'(offset)];
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      offset <= '0;
      {Q3, Q2, Q1, Q0} <= '0;
    end else begin
      if (ALIGNWD) offset <= offset + 1'b1;
      {Q3, Q2, Q1, Q0} <= word;
    end
  end

endmodule
