// Beam lane

module core_lane (
  input  logic        clk,
  input  logic        rst_n,

  // broadcast word, {init, first, bank, valid, bin, y_sum, y_im, y_re}
  input  logic [60:0] leaf,

  // weight chain, {wr, wd, ws}
  input  logic        chain_load,
  input  logic [49:0] chain_in,
  output logic [49:0] chain_out,

  // drain read
  input  logic        drain_sel,
  input  logic        drain_bank,
  input  logic [7:0]  drain_bin,
  output logic [35:0] drain_word
);

  // weight pair
  logic        chain_shift;
  logic [49:0] next_weight;
  logic [49:0] active;

  assign chain_out = next_weight;

  // one copy per lane: kept apart so that synthesis does not merge the 32
  // copies into one net with 1,600 enable loads across the die
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain_shift <= 1'b0;
    else
      chain_shift <= chain_load;
  end

  always_ff @(posedge clk) begin
    if (chain_shift)
      next_weight <= chain_in;
    if (leaf[57] && leaf[59])
      active <= next_weight;
  end

  // lane input register
  logic signed [15:0] y_re3;
  logic signed [15:0] y_im3;
  logic signed [16:0] y_sum3;
  logic [7:0]         bin3;
  logic               valid3;
  logic               bank3;
  logic               init3;

  always_ff @(posedge clk) begin
    y_re3  <= leaf[15:0];
    y_im3  <= leaf[31:16];
    y_sum3 <= leaf[48:32];
    bin3   <= leaf[56:49];
    bank3  <= leaf[58];
    init3  <= leaf[60];
  end

  // products
  logic signed [15:0] wr;
  logic signed [16:0] wd;
  logic signed [16:0] ws;
  logic signed [32:0] m1;
  logic signed [32:0] m2;
  logic signed [32:0] m3;
  logic [7:0]         bin1;
  logic               valid1;
  logic               bank1;
  logic               init1;

  assign wr = active[49:34];
  assign wd = active[33:17];
  assign ws = active[16:0];

  always_ff @(posedge clk) begin
    m1   <= wr * y_sum3;
    m2   <= y_re3 * wd;
    m3   <= y_im3 * ws;
    bin1  <= bin3;
    bank1 <= bank3;
    init1 <= init3;
  end

  // round each term by 16
  // low bits fall away in the rounding shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] full_re;
  logic signed [33:0] full_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;
  logic [7:0]         bin2;
  logic               valid2;
  logic               bank2;
  logic               init2;

  assign full_re = 34'(m1) - 34'(m3) + 34'sd32768;
  assign full_im = 34'(m1) + 34'(m2) + 34'sd32768;

  always_ff @(posedge clk) begin
    t_re  <= full_re[33:16];
    t_im  <= full_im[33:16];
    bin2  <= bin1;
    bank2 <= bank1;
    init2 <= init1;
  end

  // accumulate and saturate
  function automatic logic [17:0] sat18(input logic signed [18:0] v);
    if (v > 19'sd131071)
      return 18'h1ffff;
    else if (v < -19'sd131072)
      return 18'h20000;
    else
      return v[17:0];
  endfunction

  logic [35:0]        bank_a_data;
  logic [35:0]        bank_b_data;
  logic signed [17:0] old_re;
  logic signed [17:0] old_im;
  logic [17:0]        acc_re;
  logic [17:0]        acc_im;
  logic [7:0]         bin_w;
  logic               valid_w;
  logic               bank_w;

  assign old_re = bank2 ? bank_b_data[35:18] : bank_a_data[35:18];
  assign old_im = bank2 ? bank_b_data[17:0]  : bank_a_data[17:0];

  always_ff @(posedge clk) begin
    acc_re <= init2 ? t_re : sat18(19'(old_re) + 19'(t_re));
    acc_im <= init2 ? t_im : sat18(19'(old_im) + 19'(t_im));
    bin_w  <= bin2;
    bank_w <= bank2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3  <= 1'b0;
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      valid_w <= 1'b0;
    end else begin
      valid3  <= leaf[57];
      valid1  <= valid3;
      valid2  <= valid1;
      valid_w <= valid2;
    end
  end

  // Share each bank's read port between the accumulate loop and the drain.
  // The unpacker never fills a bank that is being drained, so the two never
  // meet on one bank.
  logic       drain_a;
  logic       drain_b;
  logic       read_a;
  logic       read_b;
  logic [8:0] addr_a;
  logic [8:0] addr_b;

  assign drain_a = drain_sel && !drain_bank;
  assign drain_b = drain_sel && drain_bank;
  assign read_a  = drain_a || (valid1 && !bank1);
  assign read_b  = drain_b || (valid1 && bank1);
  assign addr_a  = {1'b0, drain_a ? drain_bin : bin1};
  assign addr_b  = {1'b0, drain_b ? drain_bin : bin1};

  // A bin is never read in the cycle it is written, so the banks go without
  // the read-old bypass.
  lib_ram_1clk #(.W(36), .AW(9), .READ_OLD(1'b0)) u_bank_a (
    .clk     (clk),
    .wr_en   (valid_w && !bank_w),
    .wr_addr ({1'b0, bin_w}),
    .wr_data ({acc_re, acc_im}),
    .rd_en   (read_a),
    .rd_addr (addr_a),
    .rd_data (bank_a_data)
  );

  lib_ram_1clk #(.W(36), .AW(9), .READ_OLD(1'b0)) u_bank_b (
    .clk     (clk),
    .wr_en   (valid_w && bank_w),
    .wr_addr ({1'b0, bin_w}),
    .wr_data ({acc_re, acc_im}),
    .rd_en   (read_b),
    .rd_addr (addr_b),
    .rd_data (bank_b_data)
  );

`ifndef SYNTHESIS
  // flag a read of the bin being written
  always_ff @(posedge clk) begin
    if (valid_w && (bank_w ? read_b && addr_b == {1'b0, bin_w} : read_a && addr_a == {1'b0, bin_w}))
      $error("core_lane: bank %0d bin %0d read while written", bank_w, bin_w);
  end
`endif

  // drain output, zero when not selected
  logic drain_sel1;
  logic drain_bank1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_sel1 <= 1'b0;
    else
      drain_sel1 <= drain_sel;
  end

  always_ff @(posedge clk) begin
    drain_bank1 <= drain_bank;
    drain_word  <= !drain_sel1 ? 36'd0 : drain_bank1 ? bank_b_data : bank_a_data;
  end

endmodule
