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

  // power shift as sampled for the occasion in each profile bank
  input  logic [3:0]  shift_bank0,
  input  logic [3:0]  shift_bank1,

  output logic        out_valid,
  output logic        out_bank,
  output logic [4:0]  out_beam,
  output logic [7:0]  out_cell,
  output logic [23:0] out_power
);

  logic signed [35:0] sq_re, sq_im;
  logic        [36:0] sum;
  logic        [25:0] scaled;
  logic               scaled_over;
  logic        [2:0]  valid_q;
  logic        [13:0] tag_q [3];
  logic        [3:0]  shift_q [3];
  logic        [37:0] shifted;
  logic        [25:0] rounded;

  function automatic logic [7:0] rev8(input logic [7:0] v);
    for (int i = 0; i < 8; i++)
      rev8[i] = v[7-i];
  endfunction

  // Shift the doubled sum right by s, so that adding 1 and dropping one more
  // bit rounds half up for s >= 1 and leaves the sum alone for s = 0.
  assign shifted = {sum, 1'b0} >> shift_q[1];
  assign rounded = 26'((27'(scaled) + 27'(shift_q[2] != 4'd0)) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_re       <= '0;
      sq_im       <= '0;
      sum         <= '0;
      scaled      <= '0;
      scaled_over <= 1'b0;
      valid_q     <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_q[i]   <= '0;
        shift_q[i] <= '0;
      end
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
      shift_q[0] <= in_bank ? shift_bank1 : shift_bank0;

      // Add them
      sum <= 37'(unsigned'(sq_re)) + 37'(unsigned'(sq_im));
      valid_q[1] <= valid_q[0];
      tag_q[1]   <= tag_q[0];
      shift_q[1] <= shift_q[0];

      // Shift
      scaled      <= shifted[25:0];
      scaled_over <= |shifted[37:26];
      valid_q[2]  <= valid_q[1];
      tag_q[2]    <= tag_q[1];
      shift_q[2]  <= shift_q[1];

      // Round and clamp
      out_power <= (scaled_over || |rounded[25:24]) ? 24'hffffff : rounded[23:0];
      out_valid <= valid_q[2];
      {out_bank, out_beam, out_cell} <= tag_q[2];
    end
  end

endmodule
