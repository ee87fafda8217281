// Merge fraction testbench

module tb_merge_frac;

  localparam int VECTORS = 200000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic              force_zero = 1'b0;
  logic [23:0]       pm = '0;
  logic [23:0]       p0 = '0;
  logic [23:0]       pp = '0;
  logic              done;
  logic signed [8:0] frac;

  core_merge_frac dut (.clk, .rst_n, .start, .force_zero, .pm, .p0, .pp, .done, .frac);

  always #10 clk = !clk;

  // Formula of the specification, in 64-bit integers
  function automatic longint expected(input longint m, input longint z, input longint p, input bit zero);
    longint num, den, magnitude;
    num = p - m;
    den = 2 * (2 * z - m - p);
    if (zero || den <= 0)
      return 0;
    magnitude = ((num < 0 ? -num : num) * 256) / den;
    if (magnitude > 128)
      magnitude = 128;
    return num < 0 ? -magnitude : magnitude;
  endfunction

  // Draw a power: full range, near the top, small, or close to another value
  function automatic logic [23:0] draw(input logic [23:0] near_value);
    case ($urandom % 5)
      0: return 24'($urandom);
      1: return 24'hffffff - 24'($urandom % 64);
      2: return 24'($urandom % 300);
      3: return near_value + 24'($urandom % 9) - 24'd4;
      default: return 24'($urandom) >> ($urandom % 24);
    endcase
  endfunction

  int errors = 0;
  int cycles;
  int saturated = 0;
  int flat = 0;
  longint want;

  initial begin
    void'($urandom(7));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    // Drive on the falling edge so that the unit samples settled inputs
    for (int v = 0; v < VECTORS; v++) begin
      @(negedge clk);
      p0 = draw(24'($urandom));
      pm = draw(p0);
      pp = draw(p0);
      force_zero = ($urandom % 16) == 0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 20) break;
      end
      want = expected(longint'(pm), longint'(p0), longint'(pp), force_zero);
      if (!done || cycles != 10 || longint'(frac) != want) begin
        errors++;
        if (errors <= 10)
          $display("tb_merge_frac: ERROR pm %0d p0 %0d pp %0d zero %0d: frac %0d after %0d cycles, expected %0d",
                   pm, p0, pp, force_zero, frac, cycles, want);
      end
      if (want == 128 || want == -128) saturated++;
      if (want == 0) flat++;
    end
    $display("tb_merge_frac: %0d vectors, %0d saturated, %0d zero, %0d errors", VECTORS, saturated, flat, errors);
    if (errors == 0 && saturated > 0 && flat > 0)
      $display("tb_merge_frac: PASS");
    else
      $display("tb_merge_frac: FAIL");
    $finish;
  end

endmodule
