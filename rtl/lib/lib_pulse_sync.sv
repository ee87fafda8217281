// Toggle pulse synchronizer

module lib_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_last;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  lib_sync2 #(.W(1)) u_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_last <= 1'b0;
      dst_pulse       <= 1'b0;
    end else begin
      dst_toggle_last <= dst_toggle;
      dst_pulse       <= dst_toggle ^ dst_toggle_last;
    end
  end

endmodule
