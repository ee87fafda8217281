// Four-state power-up testbench

`timescale 1ns/1ps

module tb_four_state;

  // register addresses
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] SCRATCH       = 16'h0004;
  localparam logic [15:0] RESET_STATUS  = 16'h000c;
  localparam logic [15:0] BRIDGE_STATUS = 16'h1008;
  localparam logic [15:0] RX_STATUS     = 16'h1044;
  localparam logic [15:0] CORE_CTRL     = 16'h2000;
  localparam logic [15:0] RPT_CTRL      = 16'h3000;

  // board
  logic        clk25 = 1'b0;
  logic        rst_n_pin = 1'b0;
  wire         fh_clk_p, fh_clk_n;
  wire  [3:0]  fh_data_p, fh_data_n;
  wire  [1:0]  rpt_p;
  wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [11:0] sd_a;
  wire  [31:0] sd_dq;
  wire  [3:0]  sd_dqm;
  wire         usb_clk;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  wire         usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  wire         usb_siwu_n, usb_reset_n, usb_wakeup_n;
  wire  [1:0]  usb_gpio;
  wire  [3:0]  led_n;

  int failures = 0;
  bit accesses_done = 1'b0;

  always #20.0 clk25 = ~clk25;

  radio_model u_radio (
    .fh_clk_p(fh_clk_p), .fh_clk_n(fh_clk_n), .fh_data_p(fh_data_p), .fh_data_n(fh_data_n)
  );

  sdram_model #(.T_AC_PS(10000), .T_OH_PS(7000)) u_sdram (
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dq(sd_dq),
    .sd_dqm(sd_dqm)
  );

  usb_fifo_model u_usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  report_rx_model u_rpt (.rpt_p(rpt_p));

  prach_top u_dut (
    .clk25(clk25), .rst_n_pin(rst_n_pin),
    .fh_clk_p(fh_clk_p), .fh_data_p(fh_data_p),
    .rpt_p(rpt_p),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_a(sd_a), .sd_dq(sd_dq),
    .sd_dqm(sd_dqm),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n),
    .usb_gpio(usb_gpio), .led_n(led_n)
  );

  task automatic read_expect(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] want, input string what);
    logic [31:0] value;
    logic [7:0]  errors;
    u_usb.reg_read(address, value, errors);
    $display("%0t tb_four_state: read %s = %h, errors %h", $realtime, what, value, errors);
    if (errors !== 8'h00 || $isunknown(value) || (value & mask) !== want) begin
      failures++;
      $display("%0t tb_four_state: ERROR %s read %h with errors %h, expected %h under mask %h",
               $realtime, what, value, errors, want, mask);
    end
  endtask

  // Force an unknown level onto the report FIFO's valid to show that the checker sees it.
  initial
    if ($test$plusargs("plant_x")) begin
      #30us;
      $display("%0t tb_four_state: planting an unknown report FIFO valid", $realtime);
      force u_dut.rl_valid = 1'bx;
      #1us;
      release u_dut.rl_valid;
    end

  initial begin
    logic [31:0] value;
    logic [7:0]  errors;

    // board reset
    #1us;
    rst_n_pin = 1'b1;
    #2us;
    u_usb.checks_on = 1'b1;

    // wait for both PLLs and every domain
    do begin
      u_usb.reg_read(RESET_STATUS, value, errors);
      #1us;
    end while (value[5:0] !== 6'h30 && $realtime < 400us);
    $display("%0t tb_four_state: RESET_STATUS %h", $realtime, value);
    if (value[5:0] !== 6'h30) begin
      failures++;
      $display("%0t tb_four_state: ERROR domains still in reset", $realtime);
    end

    // one access into every domain
    read_expect(ID, 32'hffff_ffff, 32'h5052_4143, "ID");
    u_usb.reg_write(SCRATCH, 32'h0ff0_5aa5, errors);
    read_expect(SCRATCH, 32'hffff_ffff, 32'h0ff0_5aa5, "SCRATCH");
    read_expect(BRIDGE_STATUS, 32'h0, 32'h0, "BRIDGE_STATUS");
    read_expect(RX_STATUS, 32'h0, 32'h0, "RX_STATUS");
    read_expect(CORE_CTRL, 32'h0, 32'h0, "CORE_CTRL");
    read_expect(RPT_CTRL, 32'h1, 32'h1, "RPT_CTRL");

    // idle until the SDRAM is initialised
    do begin
      u_usb.reg_read(BRIDGE_STATUS, value, errors);
      #2us;
    end while (value[18] !== 1'b1 && $realtime < 400us);
    $display("%0t tb_four_state: BRIDGE_STATUS %h", $realtime, value);
    if (value[18] !== 1'b1) begin
      failures++;
      $display("%0t tb_four_state: ERROR SDRAM not initialised", $realtime);
    end
    #10us;

    if (u_usb.error_count() != 0) begin
      failures++;
      $display("%0t tb_four_state: ERROR %0d USB model errors", $realtime, u_usb.error_count());
    end
    if (u_sdram.violations != 0) begin
      failures++;
      $display("%0t tb_four_state: ERROR %0d SDRAM protocol violations", $realtime, u_sdram.violations);
    end
    $display("%0t tb_four_state: accesses done, %0d errors", $realtime, failures);
    accesses_done = failures == 0;
  end

endmodule
