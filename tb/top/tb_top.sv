// Top-level testbench

`timescale 1ns/1ps

// probe points inside the chip
`define CORE u_dut.u_core
`define BACK `CORE.u_back
`define PROBE_CLK `CORE.clk
`define HOST_RESET u_dut.rst_host_n
`define RESET_IN_SDRAM u_dut.u_sdram_sync.arst_n
`define RESET_IN_CORE u_dut.u_core_sync.arst_n
`define RESET_IN_RPT u_dut.u_rpt_sync.arst_n
`define RESET_SDRAM u_dut.rst_sdram_n
`define RESET_CORE u_dut.rst_core_n
`define RESET_RPT u_dut.rst_rpt_n

module tb_top;

  // register addresses
  localparam logic [15:0] ID               = 16'h0000;
  localparam logic [15:0] SCRATCH          = 16'h0004;
  localparam logic [15:0] RESET_CTRL       = 16'h0008;
  localparam logic [15:0] RESET_STATUS     = 16'h000c;
  localparam logic [15:0] BUS_STATUS       = 16'h0010;
  localparam logic [15:0] BUS_LAST_TIMEOUT = 16'h0014;
  localparam logic [15:0] BRIDGE_CTRL      = 16'h1000;
  localparam logic [15:0] BURST_LENGTH     = 16'h1004;
  localparam logic [15:0] BRIDGE_STATUS    = 16'h1008;
  localparam logic [15:0] SLOTS_STORED     = 16'h100c;
  localparam logic [15:0] SLOTS_RELEASED   = 16'h1014;
  localparam logic [15:0] SLOTS_DAMAGED    = 16'h101c;
  localparam logic [15:0] RX_CTRL          = 16'h1040;
  localparam logic [15:0] RX_STATUS        = 16'h1044;
  localparam logic [15:0] RX_CRC_ERRORS0   = 16'h1050;
  localparam logic [15:0] RX_HEADER_ERRORS0 = 16'h1060;
  localparam logic [15:0] RX_RELOCKS       = 16'h1070;
  localparam logic [15:0] RX_CLOCK_LOSSES  = 16'h1074;
  localparam logic [15:0] RX_RELOCK_TIME   = 16'h1078;
  localparam logic [15:0] CORE_CTRL        = 16'h2000;
  localparam logic [15:0] THRESHOLD        = 16'h200c;
  localparam logic [15:0] WEIGHT_CTRL      = 16'h2014;
  localparam logic [15:0] WEIGHT_STATUS    = 16'h2018;
  localparam logic [15:0] SLOTS_PROCESSED  = 16'h201c;
  localparam logic [15:0] USERS_REPORTED   = 16'h2020;
  localparam logic [15:0] RPT_CTRL         = 16'h3000;
  localparam logic [15:0] RECORDS_SENT     = 16'h3004;
  localparam logic [15:0] RELEASES_SENT    = 16'h3008;
  localparam logic [15:0] TRACE_CTRL       = 16'h8000;
  localparam logic [15:0] TRACE_STATUS     = 16'h8004;
  localparam logic [15:0] TRACE_RECORD     = 16'h8008;
  localparam logic [15:0] TRACE_TRIGGER    = 16'h800c;
  localparam logic [15:0] TRACE_POST       = 16'h8010;
  localparam logic [15:0] TRACE_START      = 16'h8014;
  localparam logic [15:0] TRACE_TRIGGER_INDEX = 16'h8018;
  localparam logic [15:0] TRACE_PAGE       = 16'h801c;
  localparam logic [15:0] TRACE_DATA       = 16'hc000;

  localparam logic [31:0] ID_VALUE = 32'h5052_4143;
  localparam real SLOT_LIMIT_NS = 10.0e6;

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

  // run options
  string test_name = "normal";
  string model_dir;
  string out_dir;
  string script_path;
  int    usb_stall = 0;
  int    timeout_us = 30000;
  real   osc_ppm = 0.0;

  int     failures = 0;
  int     lead_blocks = 64;
  int     slot_blocks = 426;
  int     scenario_slots = 0;
  int     stored_slots = 0;
  bit     burst = 1'b1;
  int     model_slot_records = 0;
  int     occasions_started = 0;
  realtime relock_ns = -1.0;
  bit     script_done = 1'b0;

  // Icarus 13 cannot take a string as a case expression, so the name is
  // turned into a test code with '==' once and every branch uses the code.
  typedef enum int {
    TEST_UNKNOWN, TEST_NORMAL, TEST_STALLS, TEST_CRC, TEST_DRIFT, TEST_CLOCK_LOSS,
    TEST_RESET_FH, TEST_RESET_SDRAM, TEST_RESET_CORE, TEST_RESET_RPT, TEST_RESET_HOST,
    TEST_NO_RADIO, TEST_BUS_TIMEOUT, TEST_WEIGHT_SWAP, TEST_TRACE_EVENTS, TEST_TRACE_TRIGGER,
    TEST_TRACE_SWITCH, TEST_TRACE_STARVED, TEST_TRACE_WRAP, TEST_USB_POWER_UP, TEST_USB_HOST_RESET,
    TEST_LONG, TEST_REQUESTS, TEST_TRACE_RESET, TEST_TRACE_SKIP, TEST_TRACE_GAP,
    TEST_CORE_REGISTERS, TEST_CORE_RESET_PLAN, TEST_LANE_END, TEST_CORE_OFF, TEST_LANE_OVERFLOW,
    TEST_RX_RETRAIN, TEST_RELEASE_RESET, TEST_HELD_SKIP
  } test_t;

  test_t test = TEST_UNKNOWN;

  function automatic test_t test_code(input string name);
    if (name == "normal") return TEST_NORMAL;
    if (name == "stalls") return TEST_STALLS;
    if (name == "crc") return TEST_CRC;
    if (name == "drift") return TEST_DRIFT;
    if (name == "clock_loss") return TEST_CLOCK_LOSS;
    if (name == "reset_fh") return TEST_RESET_FH;
    if (name == "reset_sdram") return TEST_RESET_SDRAM;
    if (name == "reset_core") return TEST_RESET_CORE;
    if (name == "reset_rpt") return TEST_RESET_RPT;
    if (name == "reset_host") return TEST_RESET_HOST;
    if (name == "no_radio") return TEST_NO_RADIO;
    if (name == "bus_timeout") return TEST_BUS_TIMEOUT;
    if (name == "weight_swap") return TEST_WEIGHT_SWAP;
    if (name == "trace_events") return TEST_TRACE_EVENTS;
    if (name == "trace_trigger") return TEST_TRACE_TRIGGER;
    if (name == "trace_switch") return TEST_TRACE_SWITCH;
    if (name == "trace_starved") return TEST_TRACE_STARVED;
    if (name == "trace_wrap") return TEST_TRACE_WRAP;
    if (name == "usb_power_up") return TEST_USB_POWER_UP;
    if (name == "usb_host_reset") return TEST_USB_HOST_RESET;
    if (name == "long") return TEST_LONG;
    if (name == "requests") return TEST_REQUESTS;
    if (name == "trace_reset") return TEST_TRACE_RESET;
    if (name == "trace_skip") return TEST_TRACE_SKIP;
    if (name == "trace_gap") return TEST_TRACE_GAP;
    if (name == "core_registers") return TEST_CORE_REGISTERS;
    if (name == "core_reset_plan") return TEST_CORE_RESET_PLAN;
    if (name == "lane_end") return TEST_LANE_END;
    if (name == "core_off") return TEST_CORE_OFF;
    if (name == "lane_overflow") return TEST_LANE_OVERFLOW;
    if (name == "rx_retrain") return TEST_RX_RETRAIN;
    if (name == "release_reset") return TEST_RELEASE_RESET;
    if (name == "held_skip") return TEST_HELD_SKIP;
    return TEST_UNKNOWN;
  endfunction

  // oscillator
  always #(20.0 * (1.0 + osc_ppm * 1.0e-6)) clk25 = ~clk25;

  radio_model u_radio (
    .fh_clk_p(fh_clk_p), .fh_clk_n(fh_clk_n), .fh_data_p(fh_data_p), .fh_data_n(fh_data_n)
  );

  // Fold the board's round trip into the read data timing: output delay,
  // traces and input buffer (6.0 ns) less the capture clock's insertion
  // (1.5 ns) are added to tAC and tOH, as in the specification's SDRAM budget.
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

  task automatic fail(input string what);
    failures++;
    $display("%0t tb_top: ERROR %s", $realtime, what);
  endtask

  `include "core_probes.svh"
  `include "long_checks.svh"

  bit occasion_seen [8192];

  // clk_core resets after the first release, for check_reports.py
  int core_resets_file = 0;
  int core_resets_pending = 0;
  bit core_released = 1'b0;

  always @(posedge `RESET_CORE)
    core_released = 1'b1;

  always @(negedge `RESET_CORE)
    if (core_released)
      core_resets_pending++;

  // The records cannot show a reset that no slot was replayed across, so each
  // reset is written with the slot and ring index of the next occasion started.
  always @(posedge `PROBE_CLK)
    if (`CORE.occ_start) begin
      occasions_started++;
      occasion_seen[`CORE.occ_desc[63:51]] = 1'b1;
      while (core_resets_pending > 0) begin
        $fdisplay(core_resets_file, "reset %03h %03h", `CORE.occ_desc[63:52], `CORE.occ_desc[42:34]);
        core_resets_pending--;
      end
    end

  // inactive USB side pins once the board reset is released
  always @(posedge usb_clk)
    if (u_usb.checks_on && {usb_siwu_n, usb_wakeup_n, usb_gpio, usb_reset_n} !== 5'b11111)
      fail($sformatf("USB side pins siwu_n %b wakeup_n %b gpio %b reset_n %b", usb_siwu_n,
                     usb_wakeup_n, usb_gpio, usb_reset_n));

  // register access through the USB FIFO
  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] errors;
    u_usb.reg_write(address, value, errors);
    if (errors != 8'h00)
      fail($sformatf("write of %h to %h ends with errors %h", value, address, errors));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] errors;
    u_usb.reg_read(address, value, errors);
    if (errors != 8'h00)
      fail($sformatf("read of %h ends with errors %h", address, errors));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) != expected)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
  endtask

  task automatic poll_reg(input logic [15:0] address, input logic [31:0] mask,
                          input logic [31:0] expected, input real limit_us, input string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    do begin
      read_reg(address, value);
      if ((value & mask) == expected)
        return;
      #1us;
    end while ($realtime - start < limit_us * 1000.0);
    fail($sformatf("%s: register %h still %h after %0.0f us", what, address, value, limit_us));
  endtask

  // Write words at consecutive addresses as one burst command.
  logic [15:0] batch_address;
  int          batch_count = 0;

  task automatic flush_batch();
    logic [7:0] errors;
    if (batch_count == 0)
      return;
    u_usb.host_write(batch_address, batch_count, errors);
    if (errors != 8'h00)
      fail($sformatf("burst write of %0d words at %h ends with errors %h", batch_count,
                     batch_address, errors));
    batch_count = 0;
  endtask

  task automatic batch_write(input logic [15:0] address, input logic [31:0] value);
    if (batch_count != 0 && (address != batch_address + 16'(4 * batch_count) || batch_count == 256))
      flush_batch();
    if (batch_count == 0)
      batch_address = address;
    u_usb.wdata[batch_count] = value;
    batch_count++;
  endtask

  // stream figures from the register script
  task automatic read_params();
    int    handle;
    string line;
    string kind;
    string name;
    int    data;

    handle = $fopen(script_path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s", script_path);
    while ($fgets(line, handle) != 0) begin
      if (line.substr(0, 4) != "param")
        continue;
      void'($sscanf(line, "%s %s %h", kind, name, data));
      if (name == "lead_blocks") lead_blocks = data;
      if (name == "slot_blocks") slot_blocks = data;
      if (name == "slots") scenario_slots = data;
      if (name == "stored") stored_slots = data;
      if (name == "burst") burst = data[0];
      if (name == "burst_length") burst_length = data;
      if (name == "switch_index") switch_index = data;
      if (name == "switch_burst") switch_burst = data[0];
      if (name == "first_slot") first_slot_number = data;
    end
    $fclose(handle);
    $display("tb_top: %0d slots of %0d blocks after %0d idle blocks, %0d stored, %s capture",
             scenario_slots, slot_blocks, lead_blocks, stored_slots, burst ? "burst" : "streaming");
  endtask

  // register script from the model's scenario, first or second part
  task automatic run_script(input bit after_start);
    int    handle;
    string line;
    string kind;
    int    address;
    int    data;
    bit    past_start;

    handle = $fopen(script_path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s", script_path);
    past_start = 1'b0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line.substr(0, 4) == "param")
        continue;
      void'($sscanf(line, "%s %h %h", kind, address, data));
      if (kind == "start") begin
        past_start = 1'b1;
        flush_batch();
        if (!after_start)
          break;
        continue;
      end
      if (past_start != after_start)
        continue;
      if (kind == "write")
        batch_write(16'(address), data);
      else begin
        flush_batch();
        if (kind == "poll_clear")
          poll_reg(16'(address), data, 32'd0, 20000.0, "weight commit");
        else if (kind == "wait_occ") begin
          $display("%0t tb_top: waiting for slot %0d occasion %0d", $realtime, address, data);
          if (occasion_seen[{address[11:0], data[0]}])
            fail($sformatf("slot %0d occasion %0d started before the script reached it", address, data));
          else
            do
              @(posedge `PROBE_CLK);
            while (!(`CORE.occ_start && `CORE.occ_desc[63:52] == 12'(address) &&
                     `CORE.occ_desc[51] == 1'(data)));
        end else if (kind == "end")
          break;
        else
          $fatal(1, "FAIL tb_top: unknown script line %s", line);
      end
    end
    flush_batch();
    $fclose(handle);
  endtask

  // stream timing, from the radio's bit period
  function automatic realtime sof_ns(input int slot_index);
    return (real'(lead_blocks) + real'(slot_index) * real'(slot_blocks)) * 36.0 * u_radio.bit_ps / 1000.0;
  endfunction

  function automatic int model_slot_count(input string path);
    int    handle;
    string line;
    int    count;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s", path);
    while ($fgets(line, handle) != 0)
      if (line[0] == "2")
        count++;
    $fclose(handle);
    return count;
  endfunction

  // bridge and receiver settings for the scenario
  task automatic start_capture(input int slots);
    write_reg(RX_CTRL, 32'h5);
    if (burst)
      write_reg(BURST_LENGTH, 32'(burst_length >= 0 ? burst_length : slots));
    write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, burst, 1'b1});
    if (burst)
      write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b1, burst, 1'b1});
  endtask

  task automatic configure_core();
    run_script(1'b0);
  endtask

  // Queue a RESET_CTRL write and a read behind it without waiting, so the read
  // reaches its target as soon as the reset is released.
  task automatic release_and_read(input logic [31:0] reset_value, input logic [15:0] address,
                                  input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] word;
    logic [31:0] status;
    logic [3:0]  write_tag, read_tag;
    bit          ok;
    int          words;

    u_usb.acquire();
    write_tag = u_usb.next_tag;
    read_tag = u_usb.next_tag + 4'd1;
    u_usb.next_tag = u_usb.next_tag + 4'd2;
    u_usb.send_word({4'h1, write_tag, 8'd0, RESET_CTRL});
    u_usb.send_word(reset_value);
    u_usb.send_word({4'h2, read_tag, 8'd0, address});

    // The write that pulses the clk_host reset need not be answered.
    words = 0;
    status = 32'd0;
    do begin
      u_usb.pop_response(word, ok);
      words++;
      if (ok && word[31:24] == {4'h1, write_tag}) begin
        if (word[7:0] != 8'h00)
          fail($sformatf("RESET_CTRL write status %h", word));
        continue;
      end
      status = word;
    end while (ok && words < 3 && status == 32'd0);
    if (!ok || status[31:24] != {4'h2, read_tag}) begin
      fail($sformatf("no answer to the read of %h after the reset (last word %h)", address, word));
      u_usb.release_host();
      return;
    end
    u_usb.pop_response(word, ok);
    u_usb.release_host();
    if (status[7:0] != 8'h00)
      fail($sformatf("read of %h right after the reset: status %h", address, status));
    else if ((word & mask) != expected)
      fail($sformatf("read of %h right after the reset returns %h, expected %h under %h",
                     address, word, expected, mask));
    else
      $display("%0t tb_top: read of %h right after the reset returns %h", $realtime, address, word);
  endtask

  // Put a read in flight to a target held in reset, then lift the hold under
  // it, so the target finds the request in the first cycle after its reset. The
  // reset synchronizer's input is forced because the host port answers commands
  // in order and cannot take the releasing write while the read waits.
  task automatic read_at_release(input int bit_index, input logic [15:0] address,
                                 input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] status;
    logic [31:0] word;
    logic [3:0]  tag;
    bit          ok;
    realtime     released_at;

    u_usb.acquire();
    tag = u_usb.next_tag;
    u_usb.next_tag = u_usb.next_tag + 4'd1;
    u_usb.send_word({4'h2, tag, 8'd0, address});
    #2us;
    case (bit_index)
      1: force `RESET_IN_SDRAM = 1'b1;
      2: force `RESET_IN_CORE = 1'b1;
      default: force `RESET_IN_RPT = 1'b1;
    endcase
    case (bit_index)
      1: @(posedge `RESET_SDRAM);
      2: @(posedge `RESET_CORE);
      default: @(posedge `RESET_RPT);
    endcase
    released_at = $realtime;
    u_usb.pop_response(status, ok);
    if (ok)
      u_usb.pop_response(word, ok);
    u_usb.release_host();
    if (!ok || status != {4'h2, tag, 8'd0, 16'd0} || (word & mask) != expected)
      fail($sformatf("read of %h pending at the reset release: status %h word %h", address,
                     status, word));
    else
      $display("%0t tb_top: read of %h pending at the reset release returns %h, %0.0f ns after it",
               $realtime, address, word, $realtime - released_at);
    write_reg(RESET_CTRL, 32'd0);
    case (bit_index)
      1: release `RESET_IN_SDRAM;
      2: release `RESET_IN_CORE;
      default: release `RESET_IN_RPT;
    endcase
  endtask

  // Pulse the clk_host reset and put a read of ID into the bridge chip in the
  // first cycle after the reset ends. Words that the host port fetched before the
  // reset are lost with it, so the read must not be queued earlier.
  task automatic host_reset_and_read();
    logic [31:0] word;
    logic [31:0] status;
    logic [3:0]  tag;
    bit          ok;

    u_usb.acquire();
    tag = u_usb.next_tag;
    u_usb.next_tag = u_usb.next_tag + 4'd2;
    u_usb.send_word({4'h1, tag, 8'd0, RESET_CTRL});
    u_usb.send_word(32'h100);
    @(negedge `HOST_RESET);
    @(posedge `HOST_RESET);
    u_usb.from_fpga.delete();
    u_usb.send_word({4'h2, tag + 4'd1, 8'd0, ID});
    u_usb.pop_response(status, ok);
    if (ok)
      u_usb.pop_response(word, ok);
    u_usb.release_host();
    if (!ok || status != {4'h2, tag + 4'd1, 8'd0, 16'd0} || word != ID_VALUE)
      fail($sformatf("read of ID after the clk_host reset: status %h word %h", status, word));
    else
      $display("%0t tb_top: ID read in the first cycle after the clk_host reset", $realtime);
  endtask

  task automatic wait_occasions(input int count);
    while (occasions_started < count)
      @(posedge `PROBE_CLK);
  endtask

  // wait until the stream has ended and every stored slot is released
  task automatic wait_drained(input realtime stream_end_ns);
    logic [31:0] status;
    logic [31:0] stored;
    logic [31:0] released;
    int          limit;
    while ($realtime < stream_end_ns)
      #10us;
    limit = 250;
    for (int polls = 1; ; polls++) begin
      read_reg(BRIDGE_STATUS, status);
      read_reg(SLOTS_STORED, stored);
      read_reg(SLOTS_RELEASED, released);
      // A long run may end the stream with a backlog, so it gets 1 ms per entry more.
      if (polls == 1 && test == TEST_LONG)
        limit = 250 + 50 * int'(status[8:0]);
      // A burst that lost slots keeps an entry open for the slots it still
      // expects, so only stored and released counts decide once the stream ended.
      if (stored != 0 && stored == released)
        break;
      if (polls % 50 == 0)
        $display("%0t tb_top: waiting for the ring to drain, BRIDGE_STATUS %h, %0d stored, %0d released",
                 $realtime, status, stored, released);
      if (polls == limit) begin
        fail($sformatf("ring not drained %0d ms after the stream: %0d stored, %0d released",
                       limit / 50, stored, released));
        break;
      end
      #20us;
    end
    #20us;
  endtask

  // Hold one domain in reset mid-traffic and read from it as it leaves reset.
  task automatic reset_domain(input int bit_index, input logic [15:0] probe_address,
                              input logic [31:0] mask, input logic [31:0] expected);

    // The receiver and bridge are hit while frames arrive, the core and link
    // while the core works on the second slot.
    if (bit_index <= 1) begin
      while ($realtime < (sof_ns(1) + sof_ns(2)) / 2.0)
        #1us;
    end else begin
      wait_occasions(3);
      #20us;
    end
    $display("%0t tb_top: holding reset bit %0d", $realtime, bit_index);
    if (bit_index == 3)
      u_rpt.ignore_errors = 1'b1;
    if (bit_index == 2)
      write_reg(BRIDGE_CTRL, {28'd0, 1'b0, 1'b0, burst, 1'b1});
    write_reg(RESET_CTRL, 32'(1 << bit_index));
    #2us;
    expect_reg(RESET_STATUS, 32'(1 << bit_index), 32'(1 << bit_index), "domain in reset");

    #5us;

    // The read queued behind the release reaches the target while it leaves reset.
    if (bit_index == 0)
      release_and_read(32'd0, probe_address, mask, expected);
    else
      read_at_release(bit_index, probe_address, mask, expected);
    #2us;
    // The relock sequencer restarts with clk_sdram and holds clk_fh meanwhile.
    expect_reg(RESET_STATUS, (bit_index == 1) ? 32'he : 32'hf, 32'h0, "every domain out of reset");
    expect_reg(BUS_STATUS, 32'h000f_0000, 32'h0, "no target busy");

    // restore what the reset cleared
    if (bit_index == 1) begin
      start_capture(stored_slots);
    end
    if (bit_index == 2) begin
      configure_core();
      if (test == TEST_TRACE_RESET)
        trace_reset_arm();
      write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, burst, 1'b1});
    end
    if (bit_index == 3) begin
      #10us;
      u_rpt.drop_unpaired();
      u_rpt.ignore_errors = 1'b0;
    end
  endtask

  // register bus timeout on the report link domain
  task automatic bus_timeout();
    logic [7:0]  errors;
    logic [31:0] value;
    realtime     start;

    // A clk_rpt reset can cut an idle comma, so the receiver's errors are
    // not counted until the link runs again.
    u_rpt.ignore_errors = 1'b1;
    write_reg(RESET_CTRL, 32'h8);
    #1us;
    start = $realtime;
    u_usb.reg_read(RECORDS_SENT, value, errors);
    $display("%0t tb_top: read in reset ends after %0.2f us with errors %h", $realtime,
             ($realtime - start) / 1000.0, errors);
    if (errors != 8'h01 || value != 32'hdeaddead)
      fail($sformatf("timed-out read: errors %h value %h", errors, value));
    if ($realtime - start < 10240.0)
      fail("timeout shorter than 1,024 clk_host cycles");
    start = $realtime;
    u_usb.reg_read(RPT_CTRL, value, errors);
    if (errors[2] != 1'b1 || value != 32'hdeaddead)
      fail($sformatf("read of a busy target: errors %h value %h", errors, value));
    if ($realtime - start > 5000.0)
      fail("read of a busy target did not end at once");
    expect_reg(BUS_STATUS, 32'h0000_ffff, 32'd1, "timeouts since reset");
    expect_reg(BUS_LAST_TIMEOUT, 32'h0000_ffff, 32'(RECORDS_SENT), "last timeout address");
    write_reg(SCRATCH, 32'h1234_5678);
    expect_reg(SCRATCH, 32'hffff_ffff, 32'h1234_5678, "host registers during a timeout");

    // RPT_CTRL reads 1 after reset and RECORDS_SENT 0, so a late acknowledge
    // taken by the wrong access shows.
    write_reg(RESET_CTRL, 32'h0);
    poll_reg(BUS_STATUS, 32'h000f_0000, 32'd0, 100.0, "late acknowledge");
    expect_reg(RPT_CTRL, 32'hffff_ffff, 32'd1, "first read after the late acknowledge");
    expect_reg(RECORDS_SENT, 32'hffff_ffff, 32'd0, "records after the reset");
    #10us;
    u_rpt.drop_unpaired();
    u_rpt.ignore_errors = 1'b0;
  endtask

  // every domain with the radio absent
  task automatic read_all_domains(input string when);
    logic [31:0] value;
    $display("%0t tb_top: reading every domain (%s)", $realtime, when);
    expect_reg(ID, 32'hffff_ffff, ID_VALUE, "ID");
    read_reg(RESET_STATUS, value);
    read_reg(BRIDGE_STATUS, value);
    read_reg(RX_STATUS, value);
    read_reg(RX_CLOCK_LOSSES, value);
    read_reg(WEIGHT_STATUS, value);
    read_reg(SLOTS_PROCESSED, value);
    read_reg(RECORDS_SENT, value);
    read_reg(RELEASES_SENT, value);
  endtask

  `include "usb_checks.svh"
  `include "trace_checks.svh"
  `include "request_checks.svh"
  `include "change_checks.svh"
  `include "capture_checks.svh"
  `include "link_checks.svh"
  `include "led_checks.svh"

  // main sequence
  initial begin
    logic [31:0] value;
    logic [31:0] crc_total;
    realtime     clock_off_ns, clock_on_ns;
    realtime     stream_end_ns;
    string       reports_path;
    logic [7:0]  errors;

    if (!$value$plusargs("model=%s", model_dir))
      $fatal(1, "FAIL tb_top: no +model");
    if (!$value$plusargs("out=%s", out_dir))
      $fatal(1, "FAIL tb_top: no +out");
    if (!$value$plusargs("script=%s", script_path))
      $fatal(1, "FAIL tb_top: no +script");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("usb_stall=%d", usb_stall));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("efficiency_max=%f", efficiency_max));
    test = test_code(test_name);
    if (test == TEST_UNKNOWN)
      $fatal(1, "FAIL tb_top: unknown test %s", test_name);
    model_slot_records = model_slot_count({model_dir, "/reports.hex"});
    reports_path = {out_dir, "/reports.hex"};
    u_rpt.open_file(reports_path);
    core_resets_file = $fopen({out_dir, "/core_resets.txt"}, "w");
    if (core_resets_file == 0)
      $fatal(1, "FAIL tb_top: cannot write %s/core_resets.txt", out_dir);
    $fdisplay(core_resets_file, "# clk_core resets, each with the slot and ring of the next occasion started");
    $display("tb_top: test %s, model %s, USB stalls %0d%%", test_name, model_dir, usb_stall);

    // Read the stream figures before the radio's first slot is due.
    wait (u_radio.loaded === 1'b1);
    read_params();
    if (test == TEST_NO_RADIO) begin
      clock_on_ns = sof_ns(0) / 2.0;
      u_radio.clock_gap(0, longint'(clock_on_ns * 1000.0));
    end
    if (test == TEST_CLOCK_LOSS) begin
      clock_off_ns = (sof_ns(1) + sof_ns(2)) / 2.0;
      clock_on_ns = clock_off_ns + 2.0 * (sof_ns(1) - sof_ns(0));
      u_radio.clock_gap(longint'(clock_off_ns * 1000.0), longint'(clock_on_ns * 1000.0));
    end

    // board reset
    #1us;
    rst_n_pin = 1'b1;
    #2us;
    u_usb.checks_on = 1'b1;
    u_usb.rx_stall_percent = usb_stall;
    u_usb.tx_stall_percent = usb_stall;

    $display("%0t tb_top: bring-up", $realtime);
    // Without the radio clock the clk_fh domain cannot leave reset.
    if (test == TEST_NO_RADIO) begin
      poll_reg(RESET_STATUS, 32'h3e, 32'h30, 500.0, "PLL lock and reset release");
      expect_reg(RESET_STATUS, 32'h1, 32'h1, "clk_fh in reset without the radio clock");
    end else
      poll_reg(RESET_STATUS, 32'h3f, 32'h30, 500.0, "PLL lock and reset release");
    expect_reg(ID, 32'hffff_ffff, ID_VALUE, "ID");
    write_reg(SCRATCH, 32'ha5a5_0f0f);
    expect_reg(SCRATCH, 32'hffff_ffff, 32'ha5a5_0f0f, "SCRATCH");
    expect_reg(RPT_CTRL, 32'h1, 32'h1, "report link enabled after reset");
    expect_reg(RX_CTRL, 32'h4, 32'h4, "automatic relock after reset");
    if (test == TEST_NO_RADIO) begin
      read_all_domains("radio absent");
      expect_reg(RX_STATUS, 32'h100, 32'h0, "radio clock absent");
    end
    if (test == TEST_BUS_TIMEOUT)
      bus_timeout();
    poll_reg(BRIDGE_STATUS, 32'h40000, 32'h40000, 500.0, "SDRAM initialised");

    $display("%0t tb_top: configuring the core", $realtime);
    led_check_before_enable();
    if (test == TEST_NORMAL || test == TEST_CORE_RESET_PLAN)
      open_probes();
    if (test == TEST_TRACE_SWITCH)
      trace_switch_setup();
    configure_core();
    start_capture(stored_slots);
    if (test == TEST_TRACE_EVENTS || test == TEST_TRACE_TRIGGER) begin
      load_model_types();
      trace_registers();
    end
    if (test == TEST_TRACE_EVENTS)
      trace_arm(EVENTS_RECORDED, 24'(1 << EV_SLOT_WRITTEN), 8191);
    if (test == TEST_TRACE_TRIGGER)
      trace_arm(RECORDS_ACCEPTED, 24'(1 << EV_SLOT_ACCEPTED), TRIGGER_POST);
    if (test == TEST_TRACE_EVENTS || test == TEST_TRACE_TRIGGER) begin
      expect_trace_register(TRACE_STATUS, 32'h0001_0000, "capture running, nothing written");
      expect_trace_busy("armed");
    end
    if (test == TEST_TRACE_STARVED)
      trace_starved_setup();
    if (test == TEST_TRACE_WRAP)
      trace_wrap_setup();
    if (test == TEST_CLOCK_LOSS)
      trace_clock_loss_setup();
    if (test == TEST_TRACE_SKIP)
      trace_skip_setup();
    if (test == TEST_TRACE_GAP)
      trace_gap_setup();
    if (test == TEST_NO_RADIO) begin
      while ($realtime < clock_on_ns)
        #5us;
      // Every access during the relock must complete.
      while ($realtime < sof_ns(0) - 20000.0) begin
        u_usb.reg_read(RX_STATUS, value, errors);
        if (errors != 8'h00)
          fail($sformatf("RX_STATUS read during relock: errors %h", errors));
        if (value[3:0] == 4'hf && relock_ns < 0.0) begin
          relock_ns = $realtime - clock_on_ns;
          $display("%0t tb_top: block lock %0.1f us after the radio clock came", $realtime,
                   relock_ns / 1000.0);
        end
        #2us;
      end
    end
    if ($realtime >= sof_ns(0))
      fail($sformatf("configuration ran until %0.1f us, past the first SOF at %0.1f us",
                     $realtime / 1000.0, sof_ns(0) / 1000.0));
    else
      poll_reg(RX_STATUS, 32'hf, 32'hf, (sof_ns(0) - $realtime) / 1000.0, "block lock before the first SOF");
    $display("%0t tb_top: first SOF due at %0.1f us", $realtime, sof_ns(0) / 1000.0);

    // Stop a stream that stalls before the core at once, rather than at the
    // time-out many slots later. A netlist without an occasion-start net
    // leaves the stop out and relies on the time-out.
`ifndef NETLIST_NO_OCC_START
    fork
      begin
        while ($realtime < sof_ns(1) + 100000.0)
          #1us;
        if (occasions_started == 0)
          $fatal(1, "FAIL tb_top %s: no occasion started 100 us after the second SOF", test_name);
      end
    join_none
`endif // NETLIST_NO_OCC_START
    fork
      begin
        run_script(1'b1);
        script_done = 1'b1;
      end
    join_none

    // test actions in mid-traffic
    case (test)
      TEST_NORMAL, TEST_DRIFT, TEST_CRC, TEST_NO_RADIO, TEST_BUS_TIMEOUT, TEST_WEIGHT_SWAP,
      TEST_TRACE_EVENTS, TEST_USB_POWER_UP, TEST_REQUESTS, TEST_TRACE_SKIP: ;
      TEST_TRACE_WRAP: trace_wrap_traffic();
      TEST_TRACE_SWITCH: trace_switch_traffic();
      TEST_TRACE_STARVED: trace_starved_traffic();
      TEST_TRACE_GAP: trace_gap_traffic();
      TEST_USB_HOST_RESET: usb_host_resets();
      TEST_TRACE_TRIGGER: trace_trigger_capture();
      TEST_LONG: long_traffic();
      TEST_CORE_REGISTERS: ;
      TEST_CORE_RESET_PLAN: core_reset_plan_traffic();
      TEST_LANE_END: lane_end_traffic();
      TEST_CORE_OFF: core_off_traffic();
      TEST_LANE_OVERFLOW: lane_overflow_traffic();
      TEST_RX_RETRAIN: rx_retrain_traffic();
      TEST_RELEASE_RESET: release_reset_traffic();
      TEST_HELD_SKIP: held_skip_traffic();
      TEST_STALLS: begin
        wait_occasions(3);
        $display("%0t tb_top: report link disabled", $realtime);
        write_reg(RPT_CTRL, 32'h0);
        #300us;
        write_reg(RPT_CTRL, 32'h1);
        $display("%0t tb_top: report link enabled", $realtime);
      end
      TEST_CLOCK_LOSS: begin
        while ($realtime < clock_on_ns)
          #5us;
        poll_reg(RX_STATUS, 32'hf, 32'hf, SLOT_LIMIT_NS / 1000.0, "relock");
        relock_ns = $realtime - clock_on_ns;
        $display("%0t tb_top: relocked %0.1f us after the clock returned (%0.2f slots of 0.5 ms)",
                 $realtime, relock_ns / 1000.0, relock_ns / 0.5e6);
        if (relock_ns > SLOT_LIMIT_NS)
          fail("relock slower than 20 slots");
      end
      TEST_RESET_FH: reset_domain(0, RX_STATUS, 32'h1ff, 32'h100);
      TEST_RESET_SDRAM: reset_domain(1, RX_CTRL, 32'h4, 32'h4);
      TEST_RESET_CORE, TEST_TRACE_RESET: reset_domain(2, THRESHOLD, 32'hffff_ffff, 32'h0);
      TEST_RESET_RPT: reset_domain(3, RPT_CTRL, 32'hffff_ffff, 32'h1);
      TEST_RESET_HOST: begin
        wait_occasions(3);
        host_reset_and_read();
        expect_reg(SCRATCH, 32'hffff_ffff, 32'h0, "SCRATCH after the clk_host reset");
      end
      default: $fatal(1, "FAIL tb_top: test %s has no mid-traffic branch", test_name);
    endcase

    // let every slot through
    stream_end_ns = sof_ns(scenario_slots) + 20000.0;
    wait_drained(stream_end_ns);
    u_rpt.close_file();
    if (led_counts_slots())
      led_check_after_drain();
    if (probes_on)
      close_probes();

    if (!script_done)
      fail("the register script did not finish");
    if (test == TEST_TRACE_EVENTS)
      trace_events_check();
    if (test == TEST_TRACE_TRIGGER)
      trace_trigger_end();
    if (test == TEST_TRACE_SWITCH)
      trace_switch_check();
    if (test == TEST_TRACE_STARVED)
      trace_starved_check();
    if (test == TEST_TRACE_WRAP)
      trace_wrap_check();
    if (test == TEST_LONG)
      long_end();
    if (test == TEST_CLOCK_LOSS)
      trace_clock_loss_check();
    if (test == TEST_TRACE_RESET)
      trace_reset_check();
    if (test == TEST_TRACE_SKIP)
      trace_skip_check();
    if (test == TEST_HELD_SKIP)
      held_skip_check();
    if (test == TEST_TRACE_GAP)
      trace_gap_check();
    if (test == TEST_REQUESTS) begin
      unaligned_checks();
      write_under_reset();
      trace_check_timeout();
      access_time_checks();
    end
    if (test == TEST_CORE_REGISTERS)
      core_register_checks();

    // counters against the records
    read_reg(SLOTS_PROCESSED, value);
    $display("%0t tb_top: %0d records received, %0d SLOT records in the model, SLOTS_PROCESSED %0d",
             $realtime, u_rpt.records, model_slot_records, value);
    // RECORDS_SENT restarts with a report link reset.
    if (test != TEST_RESET_RPT)
      expect_reg(RECORDS_SENT, 32'hffff_ffff, 32'(u_rpt.records), "records sent against records received");
    if (test == TEST_CRC) begin
      crc_total = 32'd0;
      for (int lane = 0; lane < 4; lane++) begin
        read_reg(RX_CRC_ERRORS0 + 16'(4 * lane), value);
        crc_total += value;
      end
      $display("tb_top: %0d CRC errors counted", crc_total);
      if (crc_total == 32'd0)
        fail("no CRC error counted");
      read_reg(SLOTS_DAMAGED, value);
      if (value == 32'd0)
        fail("no damaged slot counted");
    end
    if (test != TEST_CRC && test != TEST_CLOCK_LOSS && test != TEST_RESET_FH &&
        test != TEST_RESET_SDRAM && test != TEST_TRACE_STARVED) begin
      crc_total = 32'd0;
      for (int lane = 0; lane < 4; lane++) begin
        read_reg(RX_CRC_ERRORS0 + 16'(4 * lane), value);
        crc_total += value;
      end
      if (crc_total != 32'd0)
        fail($sformatf("%0d CRC errors on a clean stream", crc_total));
    end
    if (test == TEST_CLOCK_LOSS || test == TEST_NO_RADIO) begin
      read_reg(RX_RELOCK_TIME, value);
      $display("tb_top: RX_RELOCK_TIME %0d, %0.1f us", value, value * 1024.0 * 7.0 / 1000.0);
      if (real'(value) * 1024.0 * 7.0 > SLOT_LIMIT_NS)
        fail("RX_RELOCK_TIME above 20 slots");
    end
    if (test == TEST_CLOCK_LOSS) begin
      expect_reg(RX_CLOCK_LOSSES, 32'hffff_ffff, 32'd1, "clock losses");
      read_reg(RX_RELOCKS, value);
      if (value == 32'd0)
        fail("no relock counted");
    end
    $display("tb_top: report link receiver errors %0d (ignored during resets %0d), USB model errors %0d",
             u_rpt.error_count(), u_rpt.ignored_errors, u_usb.error_count());
    if (u_rpt.error_count() != 0)
      fail("report link errors");
    if (u_usb.error_count() != 0)
      fail("USB protocol or response errors");
    if (u_sdram.violations != 0)
      fail($sformatf("%0d SDRAM protocol violations", u_sdram.violations));

    // close the list of clk_core resets
    while (core_resets_pending > 0) begin
      $fdisplay(core_resets_file, "reset none");
      core_resets_pending--;
    end
    $fclose(core_resets_file);
    if (failures != 0)
      $fatal(1, "FAIL tb_top %s: %0d errors", test_name, failures);
    $display("PASS tb_top %s", test_name);
    $finish;
  end

  initial begin
    #1us;
    while ($realtime < timeout_us * 1000.0)
      #10us;
    $fatal(1, "FAIL tb_top %s: time-out after %0d us", test_name, timeout_us);
  end

endmodule
