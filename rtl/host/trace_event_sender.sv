// Trace event sender

module trace_event_sender #(
  parameter int W = 1
) (
  input  logic         src_clk,
  input  logic         src_rst_n,
  input  logic [W-1:0] events,
  input  logic         dst_clk,
  input  logic         dst_rst_n,
  output logic [W-1:0] pulses
);

  // Collect events and send them at most every 16 source cycles, so the
  // pulse synchronizer sees pulses at least four clk_core cycles apart.
  logic [W-1:0] pending;
  logic [W-1:0] send;
  logic [3:0]   gap;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      pending <= '0;
      send    <= '0;
      gap     <= '0;
    end else begin
      send <= '0;
      if (gap == 0 && (pending | events) != 0) begin
        send    <= pending | events;
        pending <= '0;
        gap     <= 4'd15;
      end else begin
        pending <= pending | events;
        if (gap != 0)
          gap <= gap - 4'd1;
      end
    end
  end

  for (genvar i = 0; i < W; i++) begin : g_bit
    lib_pulse_sync u_sync (
      .src_clk   (src_clk),
      .src_rst_n (src_rst_n),
      .src_pulse (send[i]),
      .dst_clk   (dst_clk),
      .dst_rst_n (dst_rst_n),
      .dst_pulse (pulses[i])
    );
  end

endmodule
