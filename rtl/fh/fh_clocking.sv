// Fronthaul clocks

module fh_clocking (
  input  logic fh_clk_p,
  input  logic fh_clk_n,
  input  logic arst_n,
  input  logic fh_arst_n,
  input  logic eclk_stop,
  input  logic div_rst,

  output logic eclk_fh,
  output logic clk_fh,
  output logic rst_fh_n,
  output logic fh_toggle
);

  logic clk_in;
  logic toggle_rst_n;
  logic [3:0] count;

  // Forwarded clock, edge clock stop and divide by two
  lib_lvds_in u_buf (.p(fh_clk_p), .n(fh_clk_n), .o(clk_in));
  lib_eclk_sync u_eclk (.eclki(clk_in), .stop(eclk_stop), .eclko(eclk_fh));
  lib_clk_div2 u_div (.clki(eclk_fh), .rst(div_rst), .cdivx(clk_fh));

  // Domain reset, released on the third clk_fh edge
  lib_reset_sync u_reset (.clk(clk_fh), .arst_n(fh_arst_n), .rst_n(rst_fh_n));

  // Clock presence. The counter has its own reset because the relock
  // sequencer must see it run while it holds the clk_fh domain in reset.
  lib_reset_sync u_toggle_reset (.clk(clk_fh), .arst_n(arst_n), .rst_n(toggle_rst_n));

  always_ff @(posedge clk_fh or negedge toggle_rst_n) begin
    if (!toggle_rst_n) count <= '0;
    else count <= count + 1'b1;
  end

  assign fh_toggle = count[3];

endmodule
