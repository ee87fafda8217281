// Reset synchronizer

module lib_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
      rst_n <= 1'b0;
    end else begin
      stage <= {stage[0], 1'b1};
      rst_n <= stage[1];
    end
  end

endmodule
