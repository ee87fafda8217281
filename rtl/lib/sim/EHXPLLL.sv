// PLL model

// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// Output trims, lock modes, feedback input and dynamic phase are not modelled
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_CYCLES      = 64
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // verilator lint_on UNUSEDPARAM
  // verilator lint_on UNUSEDSIGNAL

  timeunit 1ps;
  timeprecision 1fs;

  // Only feedback from CLKOP is modelled; CLKFB and dynamic phase are ignored
  realtime last_edge;
  realtime vco_period;
  realtime start_time;
  int      ref_cycles;
  logic    running;

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model supports FEEDBK_PATH CLKOP only");
    running    = 1'b0;
    LOCK       = 1'b0;
    ref_cycles = 0;
    last_edge  = 0.0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // Measure the reference, start the outputs and lock after a delay
  always @(posedge CLKI or posedge RST) begin
    if (RST && PLLRST_ENA == "ENABLED") begin
      running    <= 1'b0;
      LOCK       <= 1'b0;
      ref_cycles <= 0;
    end else if (CLKI) begin
      if (ref_cycles == 1) begin
        vco_period <= ($realtime - last_edge) * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        start_time <= $realtime;
        running    <= 1'b1;
      end
      if (ref_cycles == LOCK_CYCLES) LOCK <= 1'b1;
      if (ref_cycles <= LOCK_CYCLES) ref_cycles <= ref_cycles + 1;
      last_edge <= $realtime;
    end
  end

  // Each output toggles at absolute times, so no rounding error accumulates
  task automatic next_edge(input int divider, input int cphase, input int fphase,
                           input longint half_cycle, output realtime wait_time);
    realtime offset;
    offset = ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0) * vco_period;
    wait_time = start_time + offset + half_cycle * divider * vco_period / 2.0 - $realtime;
  endtask

  // Edge delays are computed at run time and only used when positive
  // verilator lint_off ZERODLY
  always begin : gen_op
    longint  half;
    realtime delay;
    CLKOP = 1'b0;
    wait (running);
    half = 0;
    while (running && CLKOP_ENABLE == "ENABLED") begin
      next_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, half, delay);
      if (delay > 0.0) #(delay);
      CLKOP = (half % 2 == 0);
      half++;
    end
    CLKOP = 1'b0;
    wait (!running);
  end

  always begin : gen_os
    longint  half;
    realtime delay;
    CLKOS = 1'b0;
    wait (running);
    half = 0;
    while (running && CLKOS_ENABLE == "ENABLED") begin
      next_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, half, delay);
      if (delay > 0.0) #(delay);
      CLKOS = (half % 2 == 0);
      half++;
    end
    CLKOS = 1'b0;
    wait (!running);
  end

  always begin : gen_os2
    longint  half;
    realtime delay;
    CLKOS2 = 1'b0;
    wait (running);
    half = 0;
    while (running && CLKOS2_ENABLE == "ENABLED") begin
      next_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, half, delay);
      if (delay > 0.0) #(delay);
      CLKOS2 = (half % 2 == 0);
      half++;
    end
    CLKOS2 = 1'b0;
    wait (!running);
  end

  always begin : gen_os3
    longint  half;
    realtime delay;
    CLKOS3 = 1'b0;
    wait (running);
    half = 0;
    while (running && CLKOS3_ENABLE == "ENABLED") begin
      next_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, half, delay);
      if (delay > 0.0) #(delay);
      CLKOS3 = (half % 2 == 0);
      half++;
    end
    CLKOS3 = 1'b0;
    wait (!running);
  end

  // verilator lint_on ZERODLY

endmodule
