// I/O cell stand-ins for out-of-context runs

// nextpnr places I/O cell registers only on constrained pins, so the
// out-of-context runs of host_top and report_link use fabric flops instead.
// The bidirectional pin is gated by its enable rather than tristated,
// because an unplaced tristate buffer cannot be routed out of context.

module lib_io_in_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] pin,
  output logic [W-1:0] q
);
  always_ff @(posedge clk)
    q <= pin;
endmodule

module lib_io_out_reg #(
  parameter int           W    = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] pin
);
  initial pin = INIT;

  always_ff @(posedge clk)
    pin <= d;
endmodule

module lib_io_bidir_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  input  logic [W-1:0] oe,
  output logic [W-1:0] q,
  inout  wire  [W-1:0] pin
);
  logic [W-1:0] out_q;
  logic [W-1:0] oe_q = '0;

  always_ff @(posedge clk) begin
    out_q <= d;
    oe_q  <= oe;
    q     <= pin;
  end

  for (genvar i = 0; i < W; i++) begin : g_bit
    assign pin[i] = oe_q[i] & out_q[i];
  end
endmodule

module lib_oddr_x1 (
  input  logic sclk,
  input  logic rst,
  input  logic d0,
  input  logic d1,
  output logic q
);
  logic [1:0] pair;

  always_ff @(posedge sclk or posedge rst)
    if (rst)
      pair <= '0;
    else
      pair <= {d1, d0};

  assign q = ^pair;
endmodule

module lib_lvds_out (
  input  logic i,
  output logic p,
  output logic n
);
  assign p = i;
  assign n = !i;
endmodule
