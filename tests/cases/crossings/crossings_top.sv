// Clock crossing check design

module crossings_top (
  input  logic       clk25,
  input  logic       clk_pin,
  input  logic       rst_n_pin,
  output logic [4:0] result
);

  // clocks
  logic clk_fast, clk_slow, lock;
  // verilator lint_off UNUSEDSIGNAL
  logic spare_b, spare_a, spare_lock, spare_ready;
  logic [4:0] spare_wr_count, spare_rd_count;
  // verilator lint_on UNUSEDSIGNAL

  lib_pll_b u_pll (
    .clki(clk25), .rst(1'b0), .clkop(clk_fast), .clkos(clk_slow), .clkos2(spare_b), .lock(lock)
  );

  // domain resets, the pin domain also held from clk_fast
  logic rst_fast_n, rst_slow_n, rst_pin_n, hold_pin;

  lib_reset_sync u_fast_reset (.clk(clk_fast), .arst_n(rst_n_pin & lock), .rst_n(rst_fast_n));
  lib_reset_sync u_slow_reset (.clk(clk_slow), .arst_n(rst_n_pin & lock), .rst_n(rst_slow_n));
  lib_reset_sync u_pin_reset (.clk(clk_pin), .arst_n(rst_n_pin & ~hold_pin), .rst_n(rst_pin_n));

  // clk_fast sources
  logic [15:0] count;
  logic        flag_a;
  // verilator lint_off UNUSEDSIGNAL
  // Only the planted faults read flag_b
  logic        flag_b;
  // verilator lint_on UNUSEDSIGNAL
  logic        request;
  logic [15:0] word;

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      count    <= '0;
      flag_a   <= 1'b0;
      flag_b   <= 1'b0;
      hold_pin <= 1'b0;
      request  <= 1'b0;
      word     <= '0;
    end else begin
      count    <= count + 16'd1;
      flag_a   <= count[9];
      flag_b   <= count[11];
      hold_pin <= &count;
      if (count[7:0] == 8'd0) begin
        request <= ~request;
        if (!request) word <= count ^ 16'hA5C3;
      end
    end
  end

  // level into the pin domain
  logic level_sync;
  logic level_d;
`ifdef PLANT_LOGIC
  assign level_d = flag_a ^ flag_b;
`else
  assign level_d = flag_a;
`endif
  lib_sync2 u_level (.clk(clk_pin), .rst_n(rst_pin_n), .d(level_d), .q(level_sync));

  // held word, sampled after the synchronized request
  logic        request_sync, request_seen;
  logic [15:0] word_pin;

  lib_sync2 u_request (.clk(clk_pin), .rst_n(rst_pin_n), .d(request), .q(request_sync));

  always_ff @(posedge clk_pin or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      request_seen <= 1'b0;
      word_pin     <= '0;
    end else begin
      request_seen <= request_sync;
      if (request_sync && !request_seen) word_pin <= word;
    end
  end

  // words through a dual-clock FIFO into clk_slow
  logic [33:0] fifo_out;
  logic        fifo_valid;
  logic [15:0] slow_sum;

  // 34-bit words use the block RAM's 36-bit mode, as the lane FIFOs do
  lib_async_fifo #(.W(34), .AW(4)) u_fifo (
    .wr_clk(clk_fast), .wr_rst_n(rst_fast_n), .wr_valid(count[2]), .wr_ready(spare_ready),
    .wr_data({count[1:0], count, count}), .wr_count(spare_wr_count),
    .rd_clk(clk_slow), .rd_rst_n(rst_slow_n), .rd_valid(fifo_valid), .rd_ready(1'b1),
    .rd_data(fifo_out), .rd_count(spare_rd_count)
  );

  always_ff @(posedge clk_slow or negedge rst_slow_n) begin
    if (!rst_slow_n) slow_sum <= '0;
    else if (fifo_valid) slow_sum <= slow_sum + (fifo_out[15:0] ^ fifo_out[31:16]) + {14'd0, fifo_out[33:32]};
  end

  // planted flop that samples clk_fast without a synchronizer
  logic raw;
`ifdef PLANT_UNSYNC
  always_ff @(posedge clk_pin) raw <= flag_b;
`else
  assign raw = 1'b0;
`endif

  // words from a later phase of PLL A into its reference phase
`ifdef PLANT_PHASE
  localparam int CAPTURE_PHASE = 31;
`else
  localparam int CAPTURE_PHASE = 8;
`endif
  logic       clk_ref, clk_late;
  logic [7:0] late_count, ref_word;

  lib_pll_a #(.SDRAM_CLOCK_PHASE(16), .CAPTURE_PHASE(CAPTURE_PHASE)) u_pll_a (
    .clki(clk25), .rst(1'b0), .clkop(clk_ref), .clkos(spare_a), .clkos2(clk_late), .lock(spare_lock)
  );

  always_ff @(posedge clk_late) late_count <= late_count + 8'd1;
  always_ff @(posedge clk_ref) ref_word <= late_count;

  // outputs, one register per domain
  logic [1:0] pin_result, slow_result;
  logic       ref_result;

  always_ff @(posedge clk_pin) pin_result <= {^word_pin, level_sync ^ raw};
  always_ff @(posedge clk_slow) slow_result <= {fifo_valid, ^slow_sum};
  always_ff @(posedge clk_ref) ref_result <= ^ref_word;

  assign result = {ref_result, slow_result, pin_result};

endmodule
