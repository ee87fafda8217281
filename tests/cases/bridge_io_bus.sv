// Four dq pins with one shared output enable, for the I/O mapping check

module bridge_io_bus (
  input  logic       clk,
  input  logic       clk_in,
  input  logic [3:0] d,
  input  logic       oe,
  output logic [3:0] q,
  inout  wire  [3:0] pin
);

  lib_io_bidir_in_reg #(.W(4)) u_pins (.clk(clk), .clk_in(clk_in), .d(d), .oe({4{oe}}), .q(q), .pin(pin));

endmodule
