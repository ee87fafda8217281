// Fronthaul input stand-in

module term_top (
  input  logic       fh_clk_p,
  input  logic [3:0] fh_data_p,
  output logic       clk25
);

  logic [4:0] pad;

  lib_lvds_in u_clk (.p(fh_clk_p), .n(1'b0), .o(pad[0]));
  for (genvar i = 0; i < 4; i++) begin : g_data
    lib_lvds_in u_data (.p(fh_data_p[i]), .n(1'b0), .o(pad[i + 1]));
  end

  // Drive one output so that placement keeps the five buffers.
  assign clk25 = ^pad;

endmodule
