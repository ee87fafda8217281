// Host port and report link against the board models

`timescale 1ns/1ps

module tb_host_link;

  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  wire         usb_clk;
  wire         usb_rxf_n, usb_txe_n;
  wire         usb_rd_n, usb_wr_n, usb_oe_n;
  logic        rst_n = 1'b0;
  logic        clk_sdram = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_rpt = 1'b0;
  int          failures = 0;

  always #3.5 clk_sdram = ~clk_sdram;
  always #10.0 clk_core = ~clk_core;
  always #(10.0 / 3.0) clk_rpt = ~clk_rpt;

  usb_fifo_model #(.SEED(3)) u_usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  // register bus between the host port and three targets
  logic        sdram_req, sdram_we, sdram_ack;
  logic [15:0] sdram_addr;
  logic [31:0] sdram_wdata, sdram_rdata;
  logic        core_req, core_we, core_ack;
  logic [15:0] core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic        rpt_req, rpt_we, rpt_ack;
  logic [15:0] rpt_addr;
  logic [31:0] rpt_wdata, rpt_rdata;
  logic        hold_fh, hold_sdram, hold_core, hold_rpt, host_rst_req;
  logic        rst_sdram_n, rst_core_n, rst_rpt_n;
  // The monitor below samples the host reset on usb_clk.
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_host_n;
  /* verilator lint_on SYNCASYNCNET */

  lib_reset_sync u_host_sync  (.clk(usb_clk),   .arst_n(rst_n & ~host_rst_req), .rst_n(rst_host_n));
  lib_reset_sync u_sdram_sync (.clk(clk_sdram), .arst_n(rst_n & ~hold_sdram),   .rst_n(rst_sdram_n));
  lib_reset_sync u_core_sync  (.clk(clk_core),  .arst_n(rst_n & ~hold_core),    .rst_n(rst_core_n));
  lib_reset_sync u_rpt_sync   (.clk(clk_rpt),   .arst_n(rst_n & ~hold_rpt),     .rst_n(rst_rpt_n));

  host_top u_host (
    .clk_host(usb_clk), .rst_n(rst_host_n), .por_rst_n(rst_n),
    .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .rb_sdram_req(sdram_req), .rb_sdram_we(sdram_we), .rb_sdram_addr(sdram_addr),
    .rb_sdram_wdata(sdram_wdata), .rb_sdram_ack(sdram_ack), .rb_sdram_rdata(sdram_rdata),
    .rb_core_req(core_req), .rb_core_we(core_we), .rb_core_addr(core_addr),
    .rb_core_wdata(core_wdata), .rb_core_ack(core_ack), .rb_core_rdata(core_rdata),
    .rb_rpt_req(rpt_req), .rb_rpt_we(rpt_we), .rb_rpt_addr(rpt_addr),
    .rb_rpt_wdata(rpt_wdata), .rb_rpt_ack(rpt_ack), .rb_rpt_rdata(rpt_rdata),
    .hold_fh(hold_fh), .hold_sdram(hold_sdram), .hold_core(hold_core), .hold_rpt(hold_rpt),
    .host_rst_req(host_rst_req),
    .in_reset_fh(hold_fh), .in_reset_sdram(!rst_sdram_n), .in_reset_core(!rst_core_n),
    .in_reset_rpt(!rst_rpt_n), .pll_a_lock(1'b1), .pll_b_lock(1'b1)
  );

  // plain register files behind the clk_sdram and clk_core targets
  logic        sdram_reg_req, sdram_reg_we, core_reg_req, core_reg_we;
  logic [15:0] sdram_reg_addr, core_reg_addr;
  logic [31:0] sdram_reg_wdata, core_reg_wdata;
  logic [31:0] sdram_file [1024];
  logic [31:0] core_file [1024];
  logic        sdram_reg_ack, core_reg_ack;
  logic [31:0] sdram_reg_rdata, core_reg_rdata;

  rb_target u_sdram_target (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .req(sdram_req), .we(sdram_we), .addr(sdram_addr),
    .wdata(sdram_wdata), .ack(sdram_ack), .rdata(sdram_rdata),
    .reg_req(sdram_reg_req), .reg_we(sdram_reg_we), .reg_addr(sdram_reg_addr),
    .reg_wdata(sdram_reg_wdata), .reg_ack(sdram_reg_ack), .reg_rdata(sdram_reg_rdata)
  );

  rb_target u_core_target (
    .clk(clk_core), .rst_n(rst_core_n), .req(core_req), .we(core_we), .addr(core_addr),
    .wdata(core_wdata), .ack(core_ack), .rdata(core_rdata),
    .reg_req(core_reg_req), .reg_we(core_reg_we), .reg_addr(core_reg_addr),
    .reg_wdata(core_reg_wdata), .reg_ack(core_reg_ack), .reg_rdata(core_reg_rdata)
  );

  // Answer one cycle after the request, as a registered unit does.
  always @(posedge clk_sdram) begin
    sdram_reg_ack <= sdram_reg_req;
    if (sdram_reg_req && sdram_reg_we)
      sdram_file[sdram_reg_addr[11:2]] <= sdram_reg_wdata;
    if (sdram_reg_req)
      sdram_reg_rdata <= sdram_file[sdram_reg_addr[11:2]];
  end

  always @(posedge clk_core) begin
    core_reg_ack <= core_reg_req;
    if (core_reg_req && core_reg_we)
      core_file[core_reg_addr[11:2]] <= core_reg_wdata;
    if (core_reg_req)
      core_reg_rdata <= core_file[core_reg_addr[11:2]];
  end

  // report link with its own registers
  logic        rpt_reg_req, rpt_reg_we, rpt_reg_ack;
  logic [15:0] rpt_reg_addr;
  logic [31:0] rpt_reg_wdata, rpt_reg_rdata;
  logic        fifo_valid = 1'b0;
  logic        fifo_ready;
  logic [32:0] fifo_data = 33'd0;
  wire  [1:0]  rpt_p, rpt_n;
  logic        rel_req;
  logic [8:0]  rel_index;
  logic        rel_ack = 1'b0;

  rb_target u_rpt_target (
    .clk(clk_rpt), .rst_n(rst_rpt_n), .req(rpt_req), .we(rpt_we), .addr(rpt_addr),
    .wdata(rpt_wdata), .ack(rpt_ack), .rdata(rpt_rdata),
    .reg_req(rpt_reg_req), .reg_we(rpt_reg_we), .reg_addr(rpt_reg_addr),
    .reg_wdata(rpt_reg_wdata), .reg_ack(rpt_reg_ack), .reg_rdata(rpt_reg_rdata)
  );

  report_link u_link (
    .clk_rpt(clk_rpt), .rst_n(rst_rpt_n), .fifo_valid(fifo_valid), .fifo_ready(fifo_ready),
    .fifo_data(fifo_data), .rpt_p(rpt_p), .rpt_n(rpt_n), .rel_req(rel_req),
    .rel_index(rel_index), .rel_ack(rel_ack), .reg_req(rpt_reg_req), .reg_we(rpt_reg_we),
    .reg_addr(rpt_reg_addr), .reg_wdata(rpt_reg_wdata), .reg_ack(rpt_reg_ack),
    .reg_rdata(rpt_reg_rdata)
  );

  report_rx_model u_rx (.rpt_p(rpt_p));

  // release handshake seen from the bridge
  int releases = 0;
  always @(posedge clk_sdram) begin
    if (rel_req && !rel_ack) begin
      rel_ack <= 1'b1;
      releases++;
    end else if (!rel_req)
      rel_ack <= 1'b0;
  end

  // record source with bubbles
  logic [127:0] sent [$];
  int           to_send = 0;
  int           word_index = 0;
  logic [127:0] current;

  always @(posedge clk_rpt) begin
    if (fifo_valid && fifo_ready) begin
      word_index++;
      if (word_index == 4) begin
        word_index = 0;
        to_send--;
      end
    end
    if (!fifo_valid || fifo_ready) begin
      if (to_send > 0 && ($urandom % 100) >= 30) begin
        if (word_index == 0) begin
          current = {$urandom, $urandom, $urandom, $urandom};
          // Every fourth record is a SLOT record, which releases its ring entry.
          current[127:124] = (($urandom % 4) == 0) ? 4'd2 : 4'd1;
          sent.push_back(current);
        end
        fifo_valid <= 1'b1;
        fifo_data <= {word_index == 0, current[127 - 32 * word_index -: 32]};
      end else
        fifo_valid <= 1'b0;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("%0t tb_host_link: ERROR %s", $realtime, what);
    end
  endtask

  // Queue a read of ID before the first usb_clk edge, so that the bridge chip
  // offers it from configuration on while the host port is in reset.
  localparam logic [31:0] FIRST_COMMAND = 32'h2A00_0000;

  initial u_usb.send_word(FIRST_COMMAND);

  // Watch the strobes at every usb_clk edge of a host reset, and note whether
  // a word was offered at the first edge and at the first edge after a reset.
  int   edges = 0;
  int   reset_edges = 0;
  int   offered_in_reset = 0;
  int   resets_ended = 0;
  bit   offered_at_first_edge = 1'b0;
  bit   offered_after_reset [4];
  logic host_in_reset = 1'b1;

  always @(posedge usb_clk) begin
    edges++;
    if (edges == 1)
      offered_at_first_edge = (usb_rxf_n === 1'b0);
    if (rst_host_n !== 1'b1) begin
      reset_edges++;
      if (usb_rxf_n === 1'b0)
        offered_in_reset++;
      if (usb_rd_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_wr_n !== 1'b1)
        check(1'b0, $sformatf("strobes rd_n=%b oe_n=%b wr_n=%b in host reset, edge %0d",
                              usb_rd_n, usb_oe_n, usb_wr_n, edges));
      if (u_host.u_io_data.pad_tristate !== '1)
        check(1'b0, $sformatf("usb_data driven in host reset, edge %0d", edges));
    end else if (host_in_reset) begin
      if (resets_ended < 4)
        offered_after_reset[resets_ended] = (usb_rxf_n === 1'b0);
      resets_ended++;
    end
    host_in_reset = (rst_host_n !== 1'b1);
  end

  // Take the answer to one read of ID and check that no other word follows.
  task automatic expect_one_answer(input logic [31:0] command, input string when);
    logic [31:0] status;
    logic [31:0] value;
    bit          ok;
    u_usb.pop_response(status, ok);
    check(ok && status == {command[31:24], 24'h0}, $sformatf("%s: status %h", when, status));
    u_usb.pop_response(value, ok);
    check(ok && value == 32'h5052_4143, $sformatf("%s: ID %h", when, value));
    repeat (200) @(posedge usb_clk);
    check(u_usb.from_fpga.size() == 0, $sformatf("%s: %0d words more", when, u_usb.from_fpga.size()));
  endtask

  initial begin
    logic [7:0]  errors;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] expected [256];
    realtime     start;
    logic [127:0] got;
    logic [127:0] want;

    for (int i = 0; i < 1024; i++) begin
      sdram_file[i] = 32'h5d00_0000 + i;
      core_file[i] = 32'hc0e0_0000 + i;
    end
    u_usb.checks_on = 1'b1;
    #200ns;
    rst_n = 1'b1;

    $display("tb_host_link: word offered from the first usb_clk edge");
    expect_one_answer(FIRST_COMMAND, "first word");
    check(offered_at_first_edge, "no word offered at the first usb_clk edge");
    check(resets_ended == 1 && offered_after_reset[0], "no word offered at the first edge after reset");
    check(reset_edges >= 20, $sformatf("host port in reset for %0d edges only", reset_edges));
    check(u_usb.words_to_fpga == 1, $sformatf("%0d words taken for one", u_usb.words_to_fpga));
    check(offered_in_reset >= 20, $sformatf("word offered at %0d edges of the reset", offered_in_reset));
    offered_in_reset = 0;

    $display("tb_host_link: word offered during a host reset");
    u_usb.reg_write(16'h0008, 32'h0000_0100, errors);
    check(errors == 8'h00, $sformatf("RESET_CTRL write errors %h", errors));
    u_usb.send_word(32'h2B00_0000);
    fork
      wait (resets_ended == 2);
      begin
        #5us;
        check(1'b0, "host reset did not end");
      end
    join_any
    disable fork;
    expect_one_answer(32'h2B00_0000, "word after the host reset");
    check(offered_after_reset[1], "no word offered at the first edge after the host reset");
    check(offered_in_reset > 0, "no word offered during the host reset");
    $display("tb_host_link: word offered at %0d edges of the host reset", offered_in_reset);
    check(u_usb.words_to_fpga == 4, $sformatf("%0d words taken for four", u_usb.words_to_fpga));

    $display("tb_host_link: host registers");
    u_usb.reg_read(16'h0000, value, errors);
    check(errors == 8'h00 && value == 32'h5052_4143, $sformatf("ID %h errors %h", value, errors));
    u_usb.reg_write(16'h0004, 32'h1357_9bdf, errors);
    u_usb.reg_read(16'h0004, value, errors);
    check(errors == 8'h00 && value == 32'h1357_9bdf, $sformatf("SCRATCH %h errors %h", value, errors));

    // bursts to both register files, with and without stalls
    for (int pass = 0; pass < 2; pass++) begin
      u_usb.rx_stall_percent = 40 * pass;
      u_usb.tx_stall_percent = 40 * pass;
      $display("tb_host_link: 256-word bursts, %0d%% stalls", u_usb.rx_stall_percent);
      for (int i = 0; i < 256; i++) begin
        expected[i] = $urandom;
        u_usb.wdata[i] = expected[i];
      end
      u_usb.host_write(16'h1000, 256, errors);
      check(errors == 8'h00, $sformatf("burst write to clk_sdram errors %h", errors));
      u_usb.host_read(16'h1000, 256, errors);
      check(errors == 8'h00, $sformatf("burst read from clk_sdram errors %h", errors));
      for (int i = 0; i < 256; i++)
        check(u_usb.rdata[i] == expected[i], $sformatf("clk_sdram word %0d %h", i, u_usb.rdata[i]));
      u_usb.host_write(16'h2400, 256, errors);
      check(errors == 8'h00, $sformatf("burst write to clk_core errors %h", errors));
      u_usb.host_read(16'h2400, 256, errors);
      for (int i = 0; i < 256; i++)
        check(u_usb.rdata[i] == expected[i], $sformatf("clk_core word %0d %h", i, u_usb.rdata[i]));
    end
    u_usb.rx_stall_percent = 0;
    u_usb.tx_stall_percent = 0;

    $display("tb_host_link: unknown opcode and unmapped domain");
    u_usb.raw_command(32'h9500_0000, status);
    check(status == 32'h9500_0008, $sformatf("unknown opcode status %h", status));
    u_usb.reg_read(16'h6000, value, errors);
    check(errors[1] == 1'b1 && value == 32'hdeaddead, $sformatf("unmapped read %h errors %h", value, errors));

    $display("tb_host_link: timeout on a target in reset");
    u_usb.reg_write(16'h2010, 32'h0000_0077, errors);
    u_usb.reg_write(16'h0008, 32'h4, errors);
    #1us;
    start = $realtime;
    u_usb.reg_read(16'h2010, value, errors);
    $display("tb_host_link: read in reset ends after %0.2f us, errors %h", ($realtime - start) / 1000.0, errors);
    check(errors == 8'h01 && value == 32'hdeaddead, $sformatf("timed-out read %h errors %h", value, errors));
    check($realtime - start >= 10240.0, "timeout shorter than 1,024 cycles");
    u_usb.reg_read(16'h2014, value, errors);
    check(errors[2] == 1'b1, $sformatf("read of a busy target errors %h", errors));
    u_usb.reg_read(16'h0014, value, errors);
    check(value[15:0] == 16'h2010, $sformatf("BUS_LAST_TIMEOUT %h", value));
    u_usb.reg_write(16'h0008, 32'h0, errors);
    #1us;
    u_usb.reg_read(16'h2014, value, errors);
    check(errors == 8'h00 && value == core_file[5], $sformatf("read after the reset %h errors %h", value, errors));

    $display("tb_host_link: 300 records over the report link");
    u_rx.open_file("/dev/null");
    to_send = 300;
    while (to_send > 0)
      #1us;
    #5us;
    check(u_rx.records == 300, $sformatf("%0d records received", u_rx.records));
    for (int i = 0; i < 300 && u_rx.record_queue.size() > 0; i++) begin
      got = u_rx.record_queue.pop_front();
      want = sent.pop_front();
      check(got == want, $sformatf("record %0d %h, sent %h", i, got, want));
    end
    u_usb.reg_read(16'h3004, value, errors);
    check(errors == 8'h00 && value == 32'd300, $sformatf("RECORDS_SENT %0d errors %h", value, errors));
    u_usb.reg_read(16'h3000, value, errors);
    check(errors == 8'h00 && value == 32'd1, $sformatf("RPT_CTRL %h", value));
    $display("tb_host_link: %0d releases", releases);

    $display("tb_host_link: receiver errors %0d, USB model errors %0d, test errors %0d",
             u_rx.error_count(), u_usb.error_count(), failures);
    if (u_rx.error_count() != 0 || u_usb.error_count() != 0 || failures != 0)
      $fatal(1, "FAIL tb_host_link");
    $display("PASS tb_host_link");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL tb_host_link: time-out");
  end

endmodule
