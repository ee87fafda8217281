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

  // Transport delay keeps every edge of the data. Tap 0 is a zero delay.
  // verilator lint_off ZERODLY
  always @(A) Z <= #(tap * TAP_PS) A;
  // verilator lint_on ZERODLY

endmodule
