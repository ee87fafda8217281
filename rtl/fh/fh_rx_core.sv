// Fronthaul receiver logic behind the gearing

module fh_rx_core (
  input  logic         clk_fh,
  input  logic         rst_fh_n,

  input  logic [15:0]  bits,
  output logic [3:0]   loadn,
  output logic [3:0]   move,

  output logic [3:0]   lane_valid,
  output logic [7:0]   lane_kind,
  output logic [127:0] lane_data,
  input  logic [3:0]   lane_ready,

  output logic         running,
  output logic [3:0]   block_lock,
  output logic [3:0]   eye_trained,
  output logic [27:0]  delay_tap,
  output logic [63:0]  crc_errors_gray,
  output logic [63:0]  header_errors_gray
);

  logic [3:0] block_valid;
  logic [3:0] header_good;
  logic [3:0] locked;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fh_lane u_lane (
      .clk_fh,
      .rst_n             (rst_fh_n),
      .q                 (bits[4 * lane +: 4]),
      .trained           (eye_trained[lane]),
      .block_valid       (block_valid[lane]),
      .header_good       (header_good[lane]),
      .locked            (locked[lane]),
      .lane_valid        (lane_valid[lane]),
      .lane_kind         (lane_kind[2 * lane +: 2]),
      .lane_data         (lane_data[32 * lane +: 32]),
      .lane_ready        (lane_ready[lane]),
      .crc_errors_gray   (crc_errors_gray[16 * lane +: 16]),
      .header_errors_gray(header_errors_gray[16 * lane +: 16])
    );
  end

  fh_trainer u_trainer (
    .clk_fh, .rst_n(rst_fh_n), .block_valid, .header_good, .locked,
    .loadn, .move, .trained(eye_trained), .tap(delay_tap)
  );

  // Status levels, registered before they cross
  always_ff @(posedge clk_fh or negedge rst_fh_n) begin
    if (!rst_fh_n) begin
      running    <= 1'b0;
      block_lock <= '0;
    end else begin
      running    <= 1'b1;
      block_lock <= locked & eye_trained;
    end
  end

endmodule
