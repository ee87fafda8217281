// Dynamic input delay

module lib_delay #(
  parameter int DEFAULT_TAP = 0
) (
  input  logic a,
  input  logic loadn,
  input  logic move,
  input  logic direction,
  output logic z,
  output logic cflag
);

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DEFAULT_TAP)) u_delay (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
  );

endmodule
