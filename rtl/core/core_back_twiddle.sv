// IFFT stage twiddle rotation

module core_back_twiddle #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pos,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  localparam int MW = 6 - 2 * STAGE;   // log2 of the quarter block

  /* verilator lint_off UNUSEDSIGNAL */
  // Later stages use only the low position bits.
  logic        [7:0]  ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [1:0]  quarter;
  logic        [1:0]  quarter_rev;
  logic        [5:0]  n3;
  logic        [7:0]  exponent;
  logic        [7:0]  line;
  logic        [35:0] rom_data;
  logic        [35:0] coef;

  logic signed [17:0] a_re, a_im;
  logic signed [35:0] p_rr, p_ii, p_ri, p_ir;
  logic signed [36:0] acc_re, acc_im;
  logic signed [20:0] rnd_re, rnd_im;

  // Look up rev2(q) n3 for the next sample and register the ROM word, so the
  // block RAM's slow clock-to-out stays out of the multipliers.
  assign ahead       = pos + 8'd1;
  assign quarter     = ahead[MW+1:MW];
  assign quarter_rev = {quarter[0], quarter[1]};
  assign n3          = 6'(ahead[MW-1:0]);
  always_comb begin
    case (quarter_rev)
      2'd0:    exponent = '0;
      2'd1:    exponent = {2'b0, n3};
      2'd2:    exponent = {1'b0, n3, 1'b0};
      default: exponent = {2'b0, n3} + {1'b0, n3, 1'b0};
    endcase
  end
  assign line = exponent << (2 * STAGE);

  lib_rom #(.W(36), .AW(8), .FILE("rtl/gen/fft_twiddle.hex")) u_rom (
    .clk     (clk),
    .rd_en   (1'b1),
    .rd_addr (line),
    .rd_data (rom_data)
  );

  // Align the sample with its coefficient, multiply, round, saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef   <= '0;
      a_re   <= '0;
      a_im   <= '0;
      p_rr   <= '0;
      p_ii   <= '0;
      p_ri   <= '0;
      p_ir   <= '0;
      rnd_re <= '0;
      rnd_im <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      coef   <= rom_data;
      a_re   <= signed'(in_re);
      a_im   <= signed'(in_im);
      p_rr   <= a_re * signed'(coef[17:0]);
      p_ii   <= a_im * signed'(coef[35:18]);
      p_ri   <= a_re * signed'(coef[35:18]);
      p_ir   <= a_im * signed'(coef[17:0]);
      rnd_re <= 21'((acc_re + 37'sd32768) >>> 16);
      rnd_im <= 21'((acc_im + 37'sd32768) >>> 16);
      out_re <= sat18(rnd_re);
      out_im <= sat18(rnd_im);
    end
  end

  assign acc_re = 37'(p_rr) - 37'(p_ii);
  assign acc_im = 37'(p_ri) + 37'(p_ir);

  function automatic logic [17:0] sat18(input logic signed [20:0] v);
    if (v > 21'sd131071)
      return 18'h1ffff;
    else if (v < -21'sd131072)
      return 18'h20000;
    else
      return v[17:0];
  endfunction

endmodule
