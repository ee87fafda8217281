// LVDS input buffer model

module ILVDS (
  input  logic A,
  // verilator lint_off UNUSEDSIGNAL
  // The complement is not compared, because the two inputs of a pair change
  // in different delta cycles and a check would put X pulses on the clock.
  input  logic AN,
  // verilator lint_on UNUSEDSIGNAL
  output logic Z
);
  assign Z = A;
endmodule
