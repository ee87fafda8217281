// Two-flop synchronizer

module lib_sync2 #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta;
`ifdef LIB_SYNC2_SKEW
  logic [W-1:0] late = '0;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      q    <= '0;
    end else begin
`ifdef LIB_SYNC2_SKEW
      // Let a changing bit land one cycle late at random, as it can in silicon
      for (int i = 0; i < W; i++) begin
        if (d[i] != meta[i] && !late[i] && $urandom % 2 == 0) begin
          late[i] <= 1'b1;
        end else begin
          late[i] <= 1'b0;
          meta[i] <= d[i];
        end
      end
`else
      meta <= d;
`endif
      q    <= meta;
    end
  end

endmodule
