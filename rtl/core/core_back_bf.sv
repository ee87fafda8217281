// IFFT delay-feedback butterfly

module core_back_bf #(
  parameter int DELAY  = 128,
  parameter bit ROTATE = 1'b0,
  parameter bit USE_RAM = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pos,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  localparam int DW = $clog2(DELAY);

  logic               second;
  logic               turn;
  logic signed [19:0] fb_re, fb_im;
  logic signed [19:0] b_re, b_im;
  logic signed [19:0] sum_re, sum_im, diff_re, diff_im;
  logic        [35:0] feedback;
  logic        [35:0] store;

  // Second half of the butterfly span, and the +j turn of BF II's upper half
  assign second = pos[DW];
  if (ROTATE) begin : g_turn
    assign turn = pos[DW+1];
  end else begin : g_no_turn
    assign turn = 1'b0;
  end

  assign fb_re = 20'(signed'(feedback[35:18]));
  assign fb_im = 20'(signed'(feedback[17:0]));

  always_comb begin
    if (turn) begin
      b_re = -20'(signed'(in_im));
      b_im = 20'(signed'(in_re));
    end else begin
      b_re = 20'(signed'(in_re));
      b_im = 20'(signed'(in_im));
    end
  end

  assign sum_re  = fb_re + b_re;
  assign sum_im  = fb_im + b_im;
  assign diff_re = fb_re - b_re;
  assign diff_im = fb_im - b_im;

  function automatic logic [17:0] bf(input logic signed [19:0] v);
    logic signed [19:0] r;
    r = (v + 20'sd1) >>> 1;
    if (r > 20'sd131071)
      return 18'h1ffff;
    else if (r < -20'sd131072)
      return 18'h20000;
    else
      return r[17:0];
  endfunction

  // Store the first half as it came, the difference of the second half
  assign store = second ? {bf(diff_re), bf(diff_im)} : {in_re, in_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else if (second) begin
      out_re <= bf(sum_re);
      out_im <= bf(sum_im);
    end else begin
      out_re <= feedback[35:18];
      out_im <= feedback[17:0];
    end
  end

  // Delay line of exactly DELAY cycles
  if (USE_RAM) begin : g_ram
    logic [DW-1:0] addr;
    logic [DW-1:0] addr_read;
    logic [35:0]   read_data;

    // Read two slots ahead and register the word, so the block RAM's slow
    // clock-to-out stays out of the butterfly loop.
    assign addr_read = addr + DW'(2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        addr     <= '0;
        feedback <= '0;
      end else begin
        addr     <= addr + 1'b1;
        feedback <= read_data;
      end
    end

    lib_ram_1clk #(.W(36), .AW(DW)) u_delay (
      .clk     (clk),
      .wr_en   (1'b1),
      .wr_addr (addr),
      .wr_data (store),
      .rd_en   (1'b1),
      .rd_addr (addr_read),
      .rd_data (read_data)
    );
  end else begin : g_reg
    logic [35:0] line [DELAY];

    always_ff @(posedge clk) begin
      line[0] <= store;
      for (int i = 1; i < DELAY; i++)
        line[i] <= line[i-1];
    end

    assign feedback = line[DELAY-1];
  end

endmodule
