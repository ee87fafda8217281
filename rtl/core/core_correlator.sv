// Root correlator

module core_correlator (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [15:0] zc_occ0,
  input  logic [15:0] zc_occ1,
  output logic        cfg_busy,
  input  logic        occ_start,
  input  logic        occ_start_id,

  // samples from the unpacker
  input  logic        x_valid,
  input  logic        x_occ,
  input  logic [5:0]  x_antenna,
  input  logic [7:0]  x_bin,
  input  logic        x_first,
  input  logic        x_last,
  input  logic [11:0] x_re,
  input  logic [11:0] x_im,

  // correlated samples and tag
  output logic        y_valid,
  output logic        y_occ,
  output logic [5:0]  y_antenna,
  output logic [7:0]  y_bin,
  output logic        y_first,
  output logic        y_last,
  output logic [15:0] y_re,
  output logic [15:0] y_im,
  output logic [16:0] y_sum
);

  localparam int DEPTH = 9;

  // root table
  logic signed [11:0] c5;
  logic signed [11:0] s5;

  core_rootgen u_root (
    .clk          (clk),
    .rst_n        (rst_n),
    .zc_occ0      (zc_occ0),
    .zc_occ1      (zc_occ1),
    .cfg_busy     (cfg_busy),
    .occ_start    (occ_start),
    .occ_start_id (occ_start_id),
    .in_valid     (x_valid),
    .in_occ       (x_occ),
    .in_first     (x_first),
    .cos_out      (c5),
    .sin_out      (s5)
  );

  // delay the tag alongside the product
  logic [DEPTH-1:0] valid_d;
  logic [DEPTH-1:0] occ_d;
  logic [DEPTH-1:0] first_d;
  logic [DEPTH-1:0] last_d;
  logic [5:0]       antenna_d [DEPTH];
  logic [7:0]       bin_d     [DEPTH];
  logic [23:0]      sample_d  [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= '0;
      occ_d   <= '0;
      first_d <= '0;
      last_d  <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        antenna_d[i] <= '0;
        bin_d[i]     <= '0;
      end
      for (int i = 0; i < 5; i++)
        sample_d[i] <= '0;
    end else begin
      valid_d <= {valid_d[DEPTH-2:0], x_valid};
      occ_d   <= {occ_d[DEPTH-2:0], x_occ};
      first_d <= {first_d[DEPTH-2:0], x_first};
      last_d  <= {last_d[DEPTH-2:0], x_last};
      antenna_d[0] <= x_antenna;
      bin_d[0]     <= x_bin;
      for (int i = 1; i < DEPTH; i++) begin
        antenna_d[i] <= antenna_d[i-1];
        bin_d[i]     <= bin_d[i-1];
      end
      sample_d[0] <= {x_im, x_re};
      for (int i = 1; i < 5; i++)
        sample_d[i] <= sample_d[i-1];
    end
  end

  // form the multiplier operands
  logic signed [11:0] a5;
  logic signed [11:0] b5;
  logic signed [11:0] c6;
  logic signed [11:0] a6;
  logic signed [11:0] b6;
  logic signed [12:0] a_plus_b;
  logic signed [12:0] s_minus_c;
  logic signed [12:0] c_plus_s;

  assign a5 = sample_d[4][11:0];
  assign b5 = sample_d[4][23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c6        <= '0;
      a6        <= '0;
      b6        <= '0;
      a_plus_b  <= '0;
      s_minus_c <= '0;
      c_plus_s  <= '0;
    end else begin
      c6        <= c5;
      a6        <= a5;
      b6        <= b5;
      a_plus_b  <= 13'(a5) + 13'(b5);
      s_minus_c <= 13'(s5) - 13'(c5);
      c_plus_s  <= 13'(c5) + 13'(s5);
    end
  end

  // three products
  logic signed [24:0] k1;
  logic signed [24:0] k2;
  logic signed [24:0] k3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1 <= '0;
      k2 <= '0;
      k3 <= '0;
    end else begin
      k1 <= c6 * a_plus_b;
      k2 <= a6 * s_minus_c;
      k3 <= b6 * c_plus_s;
    end
  end

  // round to 16 bits and saturate
  // low bits fall away in the rounding shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] full_re;
  logic signed [25:0] full_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] round_re;
  logic signed [17:0] round_im;
  logic signed [15:0] y_re8;
  logic signed [15:0] y_im8;

  assign full_re  = 26'(k1) - 26'(k3) + 26'sd128;
  assign full_im  = 26'(k1) + 26'(k2) + 26'sd128;
  assign round_re = full_re[25:8];
  assign round_im = full_im[25:8];

  function automatic logic signed [15:0] sat16(input logic signed [17:0] v);
    if (v > 18'sd32767)
      return 16'sh7fff;
    else if (v < -18'sd32768)
      return 16'sh8000;
    else
      return v[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re8 <= '0;
      y_im8 <= '0;
      y_re  <= '0;
      y_im  <= '0;
      y_sum <= '0;
    end else begin
      y_re8 <= sat16(round_re);
      y_im8 <= sat16(round_im);
      y_re  <= y_re8;
      y_im  <= y_im8;
      y_sum <= 17'(y_re8) + 17'(y_im8);
    end
  end

  assign y_valid   = valid_d[DEPTH-1];
  assign y_occ     = occ_d[DEPTH-1];
  assign y_antenna = antenna_d[DEPTH-1];
  assign y_bin     = bin_d[DEPTH-1];
  assign y_first   = first_d[DEPTH-1];
  assign y_last    = last_d[DEPTH-1];

endmodule
