// 256-point radix-2^2 SDF IFFT

module core_ifft (
  input  logic        clk,
  input  logic        rst_n,

  // one sample every cycle; in_pos counts 0 to 255 without a gap
  input  logic [7:0]  in_pos,
  input  logic        in_valid,
  input  logic        in_bank,
  input  logic [4:0]  in_beam,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,

  // X[rev8(out_pos)] of beam out_beam
  output logic        out_valid,
  output logic        out_bank,
  output logic [4:0]  out_beam,
  output logic [7:0]  out_pos,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  localparam int TW_LATENCY = 4;

  // Pipeline order: input register, then per stage BF I, BF II and twiddle
  localparam int UNITS = 12;

  function automatic int unit_latency(input int unit);
    int stage;
    stage = unit / 3;
    case (unit % 3)
      0:       return (128 >> (2 * stage)) + 1;
      1:       return (64 >> (2 * stage)) + 1;
      default: return (stage < 3) ? TW_LATENCY : 0;
    endcase
  endfunction

  function automatic int unit_offset(input int unit);
    int sum;
    sum = 1;
    for (int u = 0; u < unit; u++)
      sum += unit_latency(u);
    return sum;
  endfunction

  localparam int LATENCY = unit_offset(UNITS);

  // The output frame's tag is the one of the input frame before last.
  if (LATENCY < 258 || LATENCY > 513) begin : g_latency_check
    $error("core_ifft: the frame tag logic needs a latency of 258 to 513 cycles");
  end

  logic [17:0] d_re [UNITS+1] /* verilator split_var */;
  logic [17:0] d_im [UNITS+1] /* verilator split_var */;
  logic [7:0]  unit_pos [UNITS-1];

  // Register the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_re[0] <= '0;
      d_im[0] <= '0;
    end else begin
      d_re[0] <= in_re;
      d_im[0] <= in_im;
    end
  end

  // Position of the sample at each unit's input
  for (genvar u = 0; u < UNITS - 1; u++) begin : g_pos
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        unit_pos[u] <= '0;
      else
        unit_pos[u] <= in_pos + 8'(1 - unit_offset(u));
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    core_back_bf #(
      .DELAY   (128 >> (2 * s)),
      .ROTATE  (1'b0),
      .USE_RAM ((128 >> (2 * s)) >= 32)
    ) u_bf1 (
      .clk    (clk),
      .rst_n  (rst_n),
      .pos    (unit_pos[3*s]),
      .in_re  (d_re[3*s]),
      .in_im  (d_im[3*s]),
      .out_re (d_re[3*s+1]),
      .out_im (d_im[3*s+1])
    );

    core_back_bf #(
      .DELAY   (64 >> (2 * s)),
      .ROTATE  (1'b1),
      .USE_RAM ((64 >> (2 * s)) >= 32)
    ) u_bf2 (
      .clk    (clk),
      .rst_n  (rst_n),
      .pos    (unit_pos[3*s+1]),
      .in_re  (d_re[3*s+1]),
      .in_im  (d_im[3*s+1]),
      .out_re (d_re[3*s+2]),
      .out_im (d_im[3*s+2])
    );

    if (s < 3) begin : g_twiddle
      core_back_twiddle #(.STAGE(s)) u_twiddle (
        .clk    (clk),
        .rst_n  (rst_n),
        .pos    (unit_pos[3*s+2]),
        .in_re  (d_re[3*s+2]),
        .in_im  (d_im[3*s+2]),
        .out_re (d_re[3*s+3]),
        .out_im (d_im[3*s+3])
      );
    end else begin : g_last
      assign d_re[3*s+3] = d_re[3*s+2];
      assign d_im[3*s+3] = d_im[3*s+2];
    end
  end

  assign out_re = d_re[UNITS];
  assign out_im = d_im[UNITS];

  // Frame tags: keep the last two input frames, hand one to each output frame
  logic [6:0] tag_new, tag_old;
  logic [7:0] out_pos_next;

  assign out_pos_next = in_pos + 8'(1 - LATENCY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_new   <= '0;
      tag_old   <= '0;
      out_pos   <= '0;
      out_valid <= 1'b0;
      out_bank  <= 1'b0;
      out_beam  <= '0;
    end else begin
      if (in_pos == 8'd0) begin
        tag_new <= {in_valid, in_bank, in_beam};
        tag_old <= tag_new;
      end
      out_pos <= out_pos_next;
      if (out_pos_next == 8'd0)
        {out_valid, out_bank, out_beam} <= tag_old;
    end
  end

endmodule
