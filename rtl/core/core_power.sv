// Squared magnitude

module core_power (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_bank,
  input  logic [4:0]  in_beam,
  input  logic [7:0]  in_pos,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,

  output logic        out_valid,
  output logic        out_bank,
  output logic [4:0]  out_beam,
  output logic [7:0]  out_cell,
  output logic [23:0] out_power
);

  logic signed [35:0] sq_re, sq_im;
  logic        [36:8] sum;
  logic        [1:0]  valid_q;
  logic        [13:0] tag_q [2];

  function automatic logic [7:0] rev8(input logic [7:0] v);
    for (int i = 0; i < 8; i++)
      rev8[i] = v[7-i];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_re     <= '0;
      sq_im     <= '0;
      sum       <= '0;
      valid_q   <= '0;
      tag_q[0]  <= '0;
      tag_q[1]  <= '0;
      out_valid <= 1'b0;
      out_bank  <= 1'b0;
      out_beam  <= '0;
      out_cell  <= '0;
      out_power <= '0;
    end else begin
      // Square both parts
      sq_re <= signed'(in_re) * signed'(in_re);
      sq_im <= signed'(in_im) * signed'(in_im);
      valid_q[0] <= in_valid;
      tag_q[0]   <= {in_bank, in_beam, rev8(in_pos)};

      // Add them
      sum <= 29'((37'(unsigned'(sq_re)) + 37'(unsigned'(sq_im))) >> 8);
      valid_q[1] <= valid_q[0];
      tag_q[1]   <= tag_q[0];

      // Scale and clamp
      out_power <= (|sum[36:32]) ? 24'hffffff : sum[31:8];
      out_valid <= valid_q[1];
      {out_bank, out_beam, out_cell} <= tag_q[1];
    end
  end

endmodule
