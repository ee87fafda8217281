// ECP5 I/O buffer model for Verilator

// Yosys's model compares T with z, which Verilator cannot build at the top
// level, so an output without T drives the pad all the time and an input never does.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : g_unknown
    initial $fatal(1, "FAIL TRELLIS_IO: unknown mode %s", DIR);
  end

endmodule
