// USB FIFO bridge chip model

`timescale 1ns/1ps

module usb_fifo_model #(
  parameter real CLK_NS = 10.0,
  parameter real TCO_NS = 1.0,
  parameter int  SEED = 1,
  parameter int  RESPONSE_TIMEOUT = 100000
) (
  output logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n
);

  // host side state
  logic [31:0] to_fpga [$];
  logic [31:0] from_fpga [$];
  logic [31:0] wdata [256];
  logic [31:0] rdata [256];
  logic [3:0]  next_tag = 4'd0;
  bit          host_busy = 1'b0;

  // options and counters, set or read by the testbench
  int  rx_stall_percent = 0;
  int  tx_stall_percent = 0;
  bit  checks_on = 1'b0;
  bit  verbose = 1'b0;
  int  protocol_errors = 0;
  int  response_errors = 0;
  int  words_to_fpga = 0;
  int  words_from_fpga = 0;
  int  rx_stall_cycles = 0;
  int  tx_stall_cycles = 0;

  // $random updates the seed through its argument, which lint does not count as a use.
  /* verilator lint_off UNUSEDSIGNAL */
  integer seed = SEED;
  /* verilator lint_on UNUSEDSIGNAL */
  int     rx_hold = 0;
  int     tx_hold = 0;
  logic   oe_n_last = 1'b1;
  logic [31:0] drive_word = 32'h0;
  logic [31:0] filler = 32'h0;

  // clock
  initial usb_clk = 1'b0;
  always #(CLK_NS / 2.0) usb_clk = ~usb_clk;

  // The chip drives data and byte enables only while the FPGA holds oe_n low.
  assign usb_data = (usb_oe_n === 1'b0) ? drive_word : 32'hzzzz_zzzz;
  assign usb_be   = (usb_oe_n === 1'b0) ? 4'hf : 4'hz;

  // Offer a word queued at time 0 from the first usb_clk edge on.
  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    #(TCO_NS);
    usb_rxf_n  = (to_fpga.size() == 0);
    drive_word = (to_fpga.size() != 0) ? to_fpga[0] : filler;
  end

  function automatic int random_below(input int limit);
    int value;
    value = $random(seed);
    if (value < 0)
      value = -value;
    return value % limit;
  endfunction

  task automatic protocol_error(input string what);
    protocol_errors++;
    $display("%0t usb_fifo_model: ERROR %s", $realtime, what);
  endtask

  // bus cycle
  always @(posedge usb_clk) begin
    logic [31:0] seen;

    seen = usb_data;

    // check the FPGA side of the protocol
    if (checks_on) begin
      if ((^{usb_oe_n, usb_rd_n, usb_wr_n}) === 1'bx)
        protocol_error($sformatf("unknown control oe_n=%b rd_n=%b wr_n=%b",
                                 usb_oe_n, usb_rd_n, usb_wr_n));
      if (usb_rd_n === 1'b0 && !(usb_oe_n === 1'b0 && oe_n_last === 1'b0))
        protocol_error("rd_n low without oe_n low in the cycle before");
      if (usb_wr_n === 1'b0 && usb_oe_n === 1'b0)
        protocol_error("wr_n low while oe_n low");
      if (usb_oe_n === 1'b0 && seen !== drive_word)
        protocol_error($sformatf("FPGA drives usb_data while oe_n is low (%h, chip drives %h)",
                                 seen, drive_word));
      if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0 && (^seen) === 1'bx)
        protocol_error($sformatf("unknown data written %h", seen));
      if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0 && usb_be !== 4'hf)
        protocol_error($sformatf("byte enables %b on a write", usb_be));
    end

    // move words
    if (usb_oe_n === 1'b0 && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
      if (to_fpga.size() == 0)
        protocol_error("model fault: rxf_n low with no data");
      else begin
        if (verbose)
          $display("%0t usb_fifo_model: to FPGA %h", $realtime, to_fpga[0]);
        void'(to_fpga.pop_front());
        words_to_fpga++;
      end
    end
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
      from_fpga.push_back(seen);
      words_from_fpga++;
      if (verbose)
        $display("%0t usb_fifo_model: from FPGA %h", $realtime, seen);
    end
    oe_n_last = usb_oe_n;

    // draw stalls
    if (rx_hold > 0)
      rx_hold--;
    else if (rx_stall_percent > 0 && random_below(100) < rx_stall_percent)
      rx_hold = 1 + random_below(16);
    if (tx_hold > 0)
      tx_hold--;
    else if (tx_stall_percent > 0 && random_below(100) < tx_stall_percent)
      tx_hold = 1 + random_below(16);
    if (rx_hold > 0)
      rx_stall_cycles++;
    if (tx_hold > 0)
      tx_stall_cycles++;

    // Change the flags and data one clock-to-out after the edge so the FPGA samples
    // the values of the cycle that ended.
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0] ^ 1'b1};
    #(TCO_NS);
    usb_rxf_n  = (to_fpga.size() == 0) || (rx_hold > 0);
    usb_txe_n  = (tx_hold > 0);
    drive_word = (to_fpga.size() != 0) ? to_fpga[0] : filler;
  end

  // host side
  task automatic acquire();
    while (host_busy)
      @(posedge usb_clk);
    host_busy = 1'b1;
  endtask

  task automatic release_host();
    host_busy = 1'b0;
  endtask

  task automatic pop_response(output logic [31:0] word, output bit ok);
    int waited;
    waited = 0;
    while (from_fpga.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge usb_clk);
      waited++;
    end
    if (from_fpga.size() == 0) begin
      ok = 1'b0;
      word = 32'hx;
    end else begin
      ok = 1'b1;
      word = from_fpga.pop_front();
    end
  endtask

  task automatic check_status(input logic [31:0] status, input logic [3:0] opcode,
                              input logic [3:0] tag, input int count);
    if (status[31:28] !== opcode || status[27:24] !== tag ||
        status[23:16] !== 8'(count - 1) || status[15:8] !== 8'h00) begin
      response_errors++;
      $display("%0t usb_fifo_model: ERROR status %h does not match opcode %h tag %h count %0d",
               $realtime, status, opcode, tag, count);
    end
  endtask

  // Write count words from wdata starting at a byte address.
  task automatic write_locked(input logic [15:0] address, input int count,
                              output logic [7:0] errors);
    logic [31:0] status;
    logic [3:0]  tag;
    bit          ok;

    tag = next_tag;
    next_tag = next_tag + 4'd1;
    to_fpga.push_back({4'h1, tag, 8'(count - 1), address});
    for (int i = 0; i < count; i++)
      to_fpga.push_back(wdata[i]);
    pop_response(status, ok);
    if (!ok) begin
      response_errors++;
      errors = 8'hff;
      $display("%0t usb_fifo_model: ERROR no status for write of %0d words at %h",
               $realtime, count, address);
    end else begin
      check_status(status, 4'h1, tag, count);
      errors = status[7:0];
    end
  endtask

  // Read count words into rdata starting at a byte address.
  task automatic read_locked(input logic [15:0] address, input int count,
                             output logic [7:0] errors);
    logic [31:0] status;
    logic [31:0] word;
    logic [3:0]  tag;
    bit          ok;

    tag = next_tag;
    next_tag = next_tag + 4'd1;
    to_fpga.push_back({4'h2, tag, 8'(count - 1), address});
    pop_response(status, ok);
    if (!ok) begin
      response_errors++;
      errors = 8'hff;
      $display("%0t usb_fifo_model: ERROR no status for read of %0d words at %h",
               $realtime, count, address);
    end else begin
      check_status(status, 4'h2, tag, count);
      errors = status[7:0];
      for (int i = 0; i < count; i++) begin
        pop_response(word, ok);
        rdata[i] = word;
        if (!ok) begin
          response_errors++;
          errors = 8'hff;
          $display("%0t usb_fifo_model: ERROR read of %h missing word %0d",
                   $realtime, address, i);
          break;
        end
      end
      if (count == 1 && status[2:0] != 3'b000 && rdata[0] !== 32'hdeaddead) begin
        response_errors++;
        $display("%0t usb_fifo_model: ERROR failed read of %h returned %h",
                 $realtime, address, rdata[0]);
      end
    end
  endtask

  // The caller fills wdata before and copies rdata after, so only one testbench
  // thread may use these two at a time.
  task automatic host_write(input logic [15:0] address, input int count,
                            output logic [7:0] errors);
    acquire();
    write_locked(address, count, errors);
    release_host();
  endtask

  task automatic host_read(input logic [15:0] address, input int count,
                           output logic [7:0] errors);
    acquire();
    read_locked(address, count, errors);
    release_host();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value,
                           output logic [7:0] errors);
    acquire();
    wdata[0] = value;
    write_locked(address, 1, errors);
    release_host();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value,
                          output logic [7:0] errors);
    acquire();
    read_locked(address, 1, errors);
    value = rdata[0];
    release_host();
  endtask

  // Send one raw word and return the first response word (unknown opcodes).
  task automatic raw_command(input logic [31:0] word, output logic [31:0] status);
    bit ok;
    acquire();
    to_fpga.push_back(word);
    pop_response(status, ok);
    if (!ok) begin
      response_errors++;
      $display("%0t usb_fifo_model: ERROR no answer to word %h", $realtime, word);
    end
    release_host();
  endtask

  // Queue a command without waiting for its answer, for back-to-back traffic.
  task automatic send_word(input logic [31:0] word);
    to_fpga.push_back(word);
  endtask

  // Offer the queued words from now on rather than one clock-to-out after the
  // next edge, so that a test can place a word at a chosen edge.
  task automatic present();
    usb_rxf_n  = (to_fpga.size() == 0) || (rx_hold > 0);
    drive_word = (to_fpga.size() != 0) ? to_fpga[0] : filler;
  endtask

  function automatic int error_count();
    return protocol_errors + response_errors;
  endfunction

endmodule
