// Requests that meet: unaligned addresses and a reset under a write

  // register bus requests raised toward each target domain
  int requests_raised [3] = '{0, 0, 0};
  logic [2:0] requests_seen = 3'b000;

`ifndef NETLIST_SIM
  always @(posedge usb_clk) begin
    logic [2:0] now;
    now = {u_dut.rb_rpt_req, u_dut.rb_core_req, u_dut.rb_sd_req};
    for (int t = 0; t < 3; t++)
      if (now[t] === 1'b1 && requests_seen[t] !== 1'b1)
        requests_raised[t]++;
    requests_seen = now;
  end
`endif // NETLIST_SIM

  function automatic int all_requests();
    return requests_raised[0] + requests_raised[1] + requests_raised[2];
  endfunction

  // One unaligned access: error bit 1 at once, 0xDEADDEAD for a read, and no
  // request raised toward any domain.
  task automatic expect_unaligned(input logic [15:0] address, input bit write);
    logic [7:0]  errors;
    logic [31:0] value;
    int          raised_before;
    realtime     start;
    string       kind;

    kind = write ? "write" : "read";
    raised_before = all_requests();
    start = $realtime;
    if (write) begin
      u_usb.reg_write(address, 32'hffff_ffff, errors);
      value = 32'hdeaddead;
    end else
      u_usb.reg_read(address, value, errors);
    if (has_plant("unaligned_reach") && address == 16'h1005)
      requests_raised[0]++;
    if (has_plant("unaligned_slow") && address == 16'h2002)
      start = start - 2000.0;
    if (errors != 8'h02 || value != 32'hdeaddead)
      fail($sformatf("unaligned %s at %h: errors %h value %h, expected 02 and deaddead", kind, address,
                     errors, value));
    if (all_requests() != raised_before)
      fail($sformatf("unaligned %s at %h raised %0d register bus requests", kind, address,
                     all_requests() - raised_before));
    if ($realtime - start > 1000.0)
      fail($sformatf("unaligned %s at %h took %0.0f ns", kind, address, $realtime - start));
  endtask

  // Every window with each of the three unaligned offsets, reads and writes.
  // Each aligned word must read the same before and after the writes.
  task automatic unaligned_checks();
    logic [15:0] bases [14];
    logic [31:0] saved [14];
    logic [31:0] after;
    logic [7:0]  errors;
    int          wrong;

    bases = '{16'h0000, 16'h0004, 16'h1000, 16'h1004, 16'h1044, 16'h1080, 16'h2000, 16'h200c,
              16'h3000, 16'h4000, 16'h5ffc, 16'h8010, 16'h9000, 16'hc000};
    $display("%0t tb_top: unaligned accesses in every window", $realtime);
    foreach (bases[i])
      read_reg(bases[i], saved[i]);
    foreach (bases[i])
      for (int offset = 1; offset < 4; offset++) begin
        expect_unaligned(bases[i] + 16'(offset), 1'b0);
        expect_unaligned(bases[i] + 16'(offset), 1'b1);
      end

    // A command keeps its offset, so every word of it fails.
    u_usb.host_read(16'h2001, 4, errors);
    wrong = 0;
    for (int i = 0; i < 4; i++)
      if (u_usb.rdata[i] != 32'hdeaddead)
        wrong++;
    if (errors != 8'h02 || wrong != 0)
      fail($sformatf("unaligned 4-word read at 2001: errors %h, %0d words not deaddead", errors, wrong));

    // None of the writes took effect.
    foreach (bases[i]) begin
      read_reg(bases[i], after);
      if (has_plant("unaligned_alias") && bases[i] == 16'h200c)
        after = after + 32'd1;
      if (after != saved[i])
        fail($sformatf("register %h reads %h after unaligned writes, %h before", bases[i], after, saved[i]));
    end
    expect_reg(BUS_STATUS, 32'hffff_ffff, 32'h0, "no timeout from the unaligned accesses");
    $display("%0t tb_top: %0d unaligned accesses refused in the host port", $realtime, 2 * 3 * 14 + 1);
  endtask

  // writes of TRACE_CTRL that reach the trace through the clk_core register port
  bit     watch_trace_ctrl = 1'b0;
  int     trace_ctrl_writes = 0;

`ifndef NETLIST_SIM
  always @(posedge u_dut.clk_core)
    if (watch_trace_ctrl && u_dut.rst_core_n && u_dut.core_reg_req && u_dut.core_reg_we &&
        u_dut.core_reg_addr == TRACE_CTRL)
      trace_ctrl_writes++;
`endif // NETLIST_SIM

  // Reset clk_core in the cycle after the trace has taken an arming write and
  // before its acknowledge leaves the domain, for 2 us, well inside the
  // master's timeout. The domain takes the held request again after the reset,
  // and the state must be that of one arming write after the reset.
  task automatic write_under_reset();
    logic [7:0]  errors;
    logic [31:0] value;

    write_reg(TRACE_RECORD, 32'h0);
    write_reg(TRACE_TRIGGER, 32'h0);
    write_reg(TRACE_CTRL, 32'h4);
    expect_reg(TRACE_CTRL, 32'hffff_ffff, 32'h0, "trace stopped before the write under reset");
    trace_ctrl_writes = 0;
    watch_trace_ctrl = 1'b1;
    fork
      begin
        wait (trace_ctrl_writes == 1);
        @(posedge `PROBE_CLK);
        #1ns;
        force `RESET_IN_CORE = 1'b0;
        $display("%0t tb_top: clk_core reset after the trace took the arming write", $realtime);
        #2us;
        release `RESET_IN_CORE;
      end
    join_none
    u_usb.reg_write(TRACE_CTRL, 32'h1, errors);
    watch_trace_ctrl = 1'b0;
    if (has_plant("reset_once"))
      trace_ctrl_writes = 1;
    $display("%0t tb_top: arming write under a clk_core reset ends with errors %h, taken %0d times", $realtime,
             errors, trace_ctrl_writes);
    if (errors != 8'h00)
      fail($sformatf("write under a clk_core reset: errors %h, expected none", errors));
    if (trace_ctrl_writes != 2)
      fail($sformatf("write under a clk_core reset taken %0d times, expected once before and once after the reset",
                     trace_ctrl_writes));
    if (has_plant("reset_state"))
      write_reg(TRACE_CTRL, 32'h4);
    expect_reg(TRACE_CTRL, 32'hffff_ffff, 32'h1, "capture armed by the write taken again after the reset");
    read_reg(TRACE_STATUS, value);
    if (value[31:13] != 19'h0008)
      fail($sformatf("TRACE_STATUS %h after the write under reset, expected running only", value));
    write_reg(TRACE_CTRL, 32'h4);
    expect_reg(TRACE_CTRL, 32'hffff_ffff, 32'h0, "trace stopped after the write under reset");
  endtask

  // A trace memory read while clk_core is held in reset: the check read of
  // TRACE_CTRL times out, the word fails with error bit 0, BUS_LAST_TIMEOUT
  // holds the trace word's address, and the held check read is taken after the
  // release.
  task automatic trace_check_timeout();
    logic [7:0]  errors;
    logic [31:0] value;
    realtime     start;

    write_reg(RESET_CTRL, 32'h4);
    start = $realtime;
    u_usb.reg_read(TRACE_DATA + 16'h0010, value, errors);
    $display("%0t tb_top: trace read with clk_core held ends after %0.2f us with errors %h", $realtime,
             ($realtime - start) / 1000.0, errors);
    if (has_plant("check_timeout"))
      errors = 8'h10;
    if (errors != 8'h01 || value != 32'hdeaddead || $realtime - start < 10240.0)
      fail($sformatf("trace read with clk_core in reset: errors %h value %h after %0.0f ns, expected a timeout",
                     errors, value, $realtime - start));
    expect_reg(BUS_LAST_TIMEOUT, 32'h0000_ffff, 32'(TRACE_DATA + 16'h0010), "timeout of the check read");
    expect_reg(BUS_STATUS, 32'h0004_0000, 32'h0004_0000, "clk_core busy with the held check read");
    write_reg(RESET_CTRL, 32'h0);
    poll_reg(BUS_STATUS, 32'h000f_0000, 32'd0, 100.0, "held check read taken after the release");
    u_usb.reg_read(TRACE_DATA + 16'h0010, value, errors);
    if (errors != 8'h00)
      fail($sformatf("trace read after the release: errors %h", errors));
    else
      $display("%0t tb_top: trace read after the release reads %h", $realtime, value);
  endtask

  // host port access lengths, acc_start to acc_done in usb_clk cycles
  int      access_start_cycle = -1;
  int      usb_cycle = 0;
  int      access_lengths [$];

`ifndef NETLIST_SIM
  always @(posedge usb_clk) begin
    usb_cycle++;
    if (u_dut.u_host.acc_done === 1'b1 && access_start_cycle >= 0) begin
      access_lengths.push_back(usb_cycle - access_start_cycle);
      access_start_cycle = -1;
    end
    if (u_dut.u_host.acc_start === 1'b1)
      access_start_cycle = usb_cycle;
  end
`endif // NETLIST_SIM

  // Time lone reads and the reads of one 16-word command in every window, and
  // hold them to the measured columns of the access time table.
  task automatic access_time_checks();
    logic [15:0] bases [8] = '{16'h0000, 16'h1000, 16'h1040, 16'h1080, 16'h2000, 16'h8000, 16'hC000,
                               16'h3000};
    string       names [8] = '{"host registers", "bridge", "receiver", "other clk_sdram",
                               "clk_core registers", "trace control", "trace memory", "clk_rpt"};
    int          alone_low [8] = '{4, 12, 13, 11, 18, 18, 42, 12};
    int          alone_high [8] = '{4, 12, 14, 12, 19, 19, 43, 12};
    int          run_low [8] = '{4, 12, 13, 11, 21, 21, 23, 12};
    int          run_high [8] = '{4, 13, 13, 12, 21, 21, 23, 12};
    logic [31:0] value;
    logic [7:0]  errors;
    int          low, high, sum, count;

    for (int w = 0; w < 8; w++) begin
      // lone accesses
      low = 1000;
      high = 0;
      for (int i = 0; i < 8; i++) begin
        access_lengths.delete();
        u_usb.reg_read(bases[w] + 16'(4 * i), value, errors);
        if (errors != 8'h00)
          fail($sformatf("%s: read of %h ends with errors %h", names[w], bases[w] + 16'(4 * i), errors));
        if (access_lengths.size() != 1)
          fail($sformatf("%s: %0d accesses timed for one read", names[w], access_lengths.size()));
        else begin
          low = access_lengths[0] < low ? access_lengths[0] : low;
          high = access_lengths[0] > high ? access_lengths[0] : high;
        end
        #0.37us;
      end
      $display("%0t tb_top: %s access alone %0d to %0d usb_clk cycles", $realtime, names[w], low, high);
      if (low < alone_low[w] || high > alone_high[w])
        fail($sformatf("%s access alone took %0d to %0d cycles, table gives %0d to %0d", names[w], low,
                       high, alone_low[w], alone_high[w]));

      // accesses back to back in one command, the first one left out
      access_lengths.delete();
      u_usb.host_read(bases[w], 16, errors);
      if (errors != 8'h00)
        fail($sformatf("%s: 16-word read at %h ends with errors %h", names[w], bases[w], errors));
      if (access_lengths.size() != 16)
        fail($sformatf("%s: %0d accesses timed for a 16-word read", names[w], access_lengths.size()));
      else begin
        low = 1000;
        high = 0;
        sum = 0;
        count = 0;
        for (int i = 1; i < 16; i++) begin
          low = access_lengths[i] < low ? access_lengths[i] : low;
          high = access_lengths[i] > high ? access_lengths[i] : high;
          sum += access_lengths[i];
          count++;
        end
        $display("%0t tb_top: %s access back to back %0d to %0d usb_clk cycles, mean %0.2f", $realtime,
                 names[w], low, high, real'(sum) / real'(count));
        if (low < run_low[w] || high > run_high[w])
          fail($sformatf("%s access back to back took %0d to %0d cycles, table gives %0d to %0d", names[w],
                         low, high, run_low[w], run_high[w]));
      end
    end
  endtask
