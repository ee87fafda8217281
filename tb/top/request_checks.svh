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
