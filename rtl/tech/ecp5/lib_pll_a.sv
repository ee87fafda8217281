// PLL A for the SDRAM clocks

module lib_pll_a #(
  parameter int SDRAM_CLOCK_PHASE = 16,
  parameter int CAPTURE_PHASE     = 8
) (
  input  logic clki,
  input  logic rst,
  output logic clkop,
  output logic clkos,
  output logic clkos2,
  output logic lock
);

  // Phases are in eighths of a VCO period (11.25 degrees of clkop), 0 to 31.
  // Divider values and the zero-phase CPHASE are those that ecppll gives for
  // 25 MHz in and 142.857 MHz out.
  localparam int ZERO_CPHASE = 1;

  // Time the 142.857 MHz outputs at 143 MHz, the specification's figure,
  // because nextpnr takes these attributes over the constraint file.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "143" *)
  (* FREQUENCY_PIN_CLKOS = "143" *)
  (* FREQUENCY_PIN_CLKOS2 = "143" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  // verilator lint_off UNUSEDSIGNAL
  // Unused PLL outputs
  logic [3:0] spare;
  // verilator lint_on UNUSEDSIGNAL

  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (7),
    .CLKFB_DIV       (40),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (ZERO_CPHASE),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (ZERO_CPHASE + SDRAM_CLOCK_PHASE / 8),
    .CLKOS_FPHASE    (SDRAM_CLOCK_PHASE % 8),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (4),
    .CLKOS2_CPHASE   (ZERO_CPHASE + CAPTURE_PHASE / 8),
    .CLKOS2_FPHASE   (CAPTURE_PHASE % 8)
  ) u_pll (
    .CLKI        (clki),
    .CLKFB       (clkop),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (rst),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clkop),
    .CLKOS       (clkos),
    .CLKOS2      (clkos2),
    .CLKOS3      (spare[0]),
    .LOCK        (lock),
    .INTLOCK     (spare[1]),
    .REFCLK      (spare[2]),
    .CLKINTFB    (spare[3])
  );

endmodule
