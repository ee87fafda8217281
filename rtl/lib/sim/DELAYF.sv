// Input delay line model

module DELAYF #(
  // verilator lint_off UNUSEDPARAM
  // Only the user-defined mode is modelled
  parameter DEL_MODE  = "USER_DEFINED",
  // verilator lint_on UNUSEDPARAM
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = 128;
  localparam int TAP_PS = 25;

  int tap;

  initial tap = DEL_VALUE;

  // Step one tap on each rising MOVE, 0 on DIRECTION adds delay
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) tap <= DEL_VALUE;
    else if (!DIRECTION && tap < TAPS - 1) tap <= tap + 1;
    else if (DIRECTION && tap > 0) tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  // Queue every edge with its due time. An intra-assignment delay drops an
  // edge that arrives while an earlier one is pending under Verilator, which
  // swallows every bit when the delay exceeds one unit interval.
  longint due[$];
  logic   level[$];
  event   queued;

  always @(A) begin
    due.push_back($time + tap * TAP_PS);
    level.push_back(A);
    -> queued;
  end

  initial begin
    Z = 1'b0;
    forever begin
      while (due.size() == 0) @(queued);
      // verilator lint_off ZERODLY
      if (due[0] > $time) #(due[0] - $time);
      // verilator lint_on ZERODLY
      void'(due.pop_front());
      Z = level.pop_front();
    end
  end

endmodule
