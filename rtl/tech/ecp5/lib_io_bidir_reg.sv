// Bidirectional pin with I/O cell registers

module lib_io_bidir_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  input  logic [W-1:0] oe,
  output logic [W-1:0] q,
  inout  wire  [W-1:0] pin
);

  logic [W-1:0] pad_out;
  logic [W-1:0] pad_tristate;
  logic [W-1:0] pad_in;

  // Register the inverted enable, since the buffer's T input is active high.
  // The enable register is a preset one, so the pin is not driven from
  // configuration until the first clock edge.
  for (genvar i = 0; i < W; i++) begin : g_bit
    OFS1P3DX u_out (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad_out[i]));
    OFS1P3BX u_tri (.D(!oe[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pad_tristate[i]));
    BB u_buf (.I(pad_out[i]), .T(pad_tristate[i]), .O(pad_in[i]), .B(pin[i]));
    IFS1P3DX u_in (.D(pad_in[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i]));
  end

endmodule

// An ECP5 I/O cell takes one clock, so a pin whose input is sampled on another
// phase keeps only its input register in the cell. The output and enable
// registers are fabric flops on clk and must be placed next to the pin.
// verilator lint_off DECLFILENAME
// The split-clock variant shares the file of the single-clock cell.
module lib_io_bidir_in_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         clk_in,
  input  logic [W-1:0] d,
  input  logic [W-1:0] oe,
  output logic [W-1:0] q,
  inout  wire  [W-1:0] pin
);

  // bus views of the flops, read by the four-state testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W-1:0] pad_out;
  logic [W-1:0] pad_tristate;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < W; i++) begin : g_bit
    logic out_bit;
    logic in_bit;

    // Start with the pin released, since configuration loads each flop's
    // initial value and clk may not run for some microseconds after.
    /* verilator lint_off PROCASSINIT */
    logic tristate_bit = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // Register the data and the inverted enable in fabric, one pair per pin.
    // The keep stops synthesis from merging the enables of a bus into one
    // flop, which could not sit beside every pin.
    (* keep *)
    always_ff @(posedge clk) begin
      out_bit      <= d[i];
      tristate_bit <= !oe[i];
    end

    assign pad_out[i]      = out_bit;
    assign pad_tristate[i] = tristate_bit;

    BB u_buf (.I(out_bit), .T(tristate_bit), .O(in_bit), .B(pin[i]));
    IFS1P3DX u_in (.D(in_bit), .SP(1'b1), .SCLK(clk_in), .CD(1'b0), .Q(q[i]));
  end

endmodule
// verilator lint_on DECLFILENAME
