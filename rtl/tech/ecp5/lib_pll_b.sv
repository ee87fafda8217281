// PLL B for the core and report clocks

module lib_pll_b (
  input  logic clki,
  input  logic rst,
  output logic clkop,
  output logic clkos,
  output logic clkos2,
  output logic lock
);

  // Settings as given by ecppll for 25 MHz in, 150 MHz and 50 MHz out
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "150" *)
  (* FREQUENCY_PIN_CLKOS = "50" *)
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
    .CLKI_DIV        (1),
    .CLKFB_DIV       (6),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (12),
    .CLKOS_CPHASE    (2),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("DISABLED")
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
