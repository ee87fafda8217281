// Fronthaul receiver

module fh_rx (
  input  logic         clk_fh,
  input  logic         rst_fh_n,
  input  logic         eclk_fh,
  input  logic         iddr_rst,

  input  logic [3:0]   fh_data_p,
  input  logic [3:0]   fh_data_n,

  // Lane FIFO write sides
  output logic [3:0]   lane_valid,
  output logic [7:0]   lane_kind,
  output logic [127:0] lane_data,
  input  logic [3:0]   lane_ready,

  // Status for the receiver control
  output logic         running,
  output logic [3:0]   block_lock,
  output logic [3:0]   eye_trained,
  output logic [27:0]  delay_tap,
  output logic [63:0]  crc_errors_gray,
  output logic [63:0]  header_errors_gray
);

  logic [3:0]  line;
  logic [3:0]  delayed;
  logic [15:0] bits;
  logic [3:0]  loadn;
  logic [3:0]  move;

  // Input cells of each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_phy
    lib_lvds_in u_buf (.p(fh_data_p[lane]), .n(fh_data_n[lane]), .o(line[lane]));

    // cflag is not needed, because the sweep never steps past tap 127
    /* verilator lint_off PINCONNECTEMPTY */
    lib_delay u_delay (
      .a(line[lane]), .loadn(loadn[lane]), .move(move[lane]), .direction(1'b0),
      .z(delayed[lane]), .cflag()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    lib_iddr_x2 u_iddr (
      .d(delayed[lane]), .eclk(eclk_fh), .sclk(clk_fh), .rst(iddr_rst), .alignwd(1'b0),
      .q(bits[4 * lane +: 4])
    );
  end

  fh_rx_core u_core (
    .clk_fh, .rst_fh_n, .bits, .loadn, .move,
    .lane_valid, .lane_kind, .lane_data, .lane_ready,
    .running, .block_lock, .eye_trained, .delay_tap, .crc_errors_gray, .header_errors_gray
  );

endmodule
