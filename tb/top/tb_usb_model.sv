// USB FIFO model test

`timescale 1ns/1ps

module tb_usb_model #(
  parameter int FAULT = 0
);

  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire        usb_clk;
  wire        usb_rxf_n;
  wire        usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       rst_n = 1'b0;
  int         failures = 0;

  usb_fifo_model #(.SEED(7)) u_usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  host_port_stub #(.FAULT(FAULT)) u_stub (
    .usb_clk(usb_clk), .rst_n(rst_n), .usb_data(usb_data), .usb_be(usb_be),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("%0t tb_usb_model: FAIL %s", $realtime, what);
    end
  endtask

  initial begin
    logic [7:0]  errors;
    logic [31:0] value;
    logic [31:0] expected [256];
    logic [31:0] status;

    $display("tb_usb_model: stand-in fault %0d", FAULT);
    repeat (5) @(posedge usb_clk);
    rst_n = 1'b1;
    @(posedge usb_clk);
    u_usb.checks_on = 1'b1;

    // single register round trip
    $display("tb_usb_model: single writes and reads");
    u_usb.reg_write(16'h0010, 32'hcafe_0010, errors);
    check(errors == 8'h00, "write status");
    u_usb.reg_read(16'h0010, value, errors);
    check(errors == 8'h00 && value == 32'hcafe_0010, $sformatf("read back %h", value));

    // bursts with stalls on both sides
    for (int pass = 0; pass < 4; pass++) begin
      u_usb.rx_stall_percent = 20 * pass;
      u_usb.tx_stall_percent = 25 * pass;
      $display("tb_usb_model: 256-word burst, stall %0d%% / %0d%%",
               u_usb.rx_stall_percent, u_usb.tx_stall_percent);
      for (int i = 0; i < 256; i++) begin
        expected[i] = $urandom;
        u_usb.wdata[i] = expected[i];
      end
      u_usb.host_write(16'h0000, 256, errors);
      check(errors == 8'h00, "burst write status");
      u_usb.host_read(16'h0000, 256, errors);
      check(errors == 8'h00, "burst read status");
      for (int i = 0; i < 256; i++)
        check(u_usb.rdata[i] == expected[i], $sformatf("burst word %0d %h", i, u_usb.rdata[i]));
    end

    // failed read and unknown opcode
    $display("tb_usb_model: failed read and unknown opcode");
    u_usb.reg_read(16'hf000, value, errors);
    check(errors == 8'h01 && value == 32'hdeaddead, "failed read");
    u_usb.raw_command(32'h7300_0004, status);
    check(status == 32'h7300_0008, $sformatf("unknown opcode status %h", status));

    $display("tb_usb_model: %0d words to the FPGA, %0d from it, %0d / %0d stall cycles",
             u_usb.words_to_fpga, u_usb.words_from_fpga,
             u_usb.rx_stall_cycles, u_usb.tx_stall_cycles);
    $display("tb_usb_model: model errors %0d, test failures %0d", u_usb.error_count(), failures);
    if (u_usb.error_count() != 0 || failures != 0)
      $fatal(1, "FAIL tb_usb_model");
    $display("PASS tb_usb_model");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_usb_model: time-out");
  end

endmodule
