// Second candidate and two-slot floor checks

  localparam logic [15:0] SLOTS_REPLAYED = 16'h1010;
  localparam logic [15:0] SECOND_RATIO   = 16'h2028;
  localparam logic [15:0] DELAY_RULES    = 16'h202c;
  localparam logic [15:0] FLOOR_CTRL     = 16'h2030;

  localparam logic [31:0] DELAY_RULES_RESET = 32'h0000_0201;
  localparam logic [31:0] FLOOR_CTRL_RESET  = 32'h0000_0801;
  localparam logic [31:0] DELAY_REFUSED     = 32'h8000_0000;

  // clk_core resets named by the scenario, from tb/tools/reset_plan.py
  localparam int PLAN_LIMIT = 16;
  int plan_count = 0;
  int plan_slot [PLAN_LIMIT];
  int plan_index [PLAN_LIMIT];
  bit plan_replayed [PLAN_LIMIT];

  task automatic expect_core_reset_values(input string when);
    expect_reg(SECOND_RATIO, 32'hffff_ffff, 32'd0, {"SECOND_RATIO ", when});
    expect_reg(DELAY_RULES, 32'hffff_ffff, DELAY_RULES_RESET, {"DELAY_RULES ", when});
    expect_reg(FLOOR_CTRL, 32'hffff_ffff, FLOOR_CTRL_RESET, {"FLOOR_CTRL ", when});
  endtask

  // Values that differ from the reset values in every field
  task automatic write_core_settings();
    write_reg(SECOND_RATIO, 32'h0000_1234);
    write_reg(DELAY_RULES, 32'h0001_0803);
    write_reg(FLOOR_CTRL, 32'h0000_0510);
    expect_reg(SECOND_RATIO, 32'hffff_ffff, 32'h0000_1234, "SECOND_RATIO written");
    expect_reg(DELAY_RULES, 32'hffff_ffff, 32'h0001_0803, "DELAY_RULES written");
    expect_reg(FLOOR_CTRL, 32'hffff_ffff, 32'h0000_0510, "FLOOR_CTRL written");
  endtask

  task automatic hold_core_reset();
    $display("%0t tb_top: holding clk_core in reset", $realtime);
    write_reg(RESET_CTRL, 32'h4);
    #2us;
    expect_reg(RESET_STATUS, 32'h4, 32'h4, "clk_core in reset");
    #5us;
  endtask

  task automatic after_core_release();
    #2us;
    expect_reg(RESET_STATUS, 32'hf, 32'h0, "every domain out of reset");
    expect_reg(BUS_STATUS, 32'h000f_0000, 32'h0, "no target busy");
  endtask

  // A write put in flight while clk_core is held, taken in its first cycle out
  // of reset. The synchronizer input is forced for the reason given at
  // read_at_release.
  task automatic write_at_core_release(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] status;
    logic [3:0]  tag;
    bit          ok;
    realtime     released_at;

    u_usb.acquire();
    tag = u_usb.next_tag;
    u_usb.next_tag = u_usb.next_tag + 4'd1;
    u_usb.send_word({4'h1, tag, 8'd0, address});
    u_usb.send_word(value);
    #2us;
    force `RESET_IN_CORE = 1'b1;
    @(posedge `RESET_CORE);
    released_at = $realtime;
    u_usb.pop_response(status, ok);
    u_usb.release_host();
    if (!ok || status != {4'h1, tag, 8'd0, 16'd0})
      fail($sformatf("write of %h to %h pending at the reset release: status %h", value, address, status));
    else
      $display("%0t tb_top: write of %h to %h pending at the reset release ends %0.0f ns after it",
               $realtime, value, address, $realtime - released_at);
    write_reg(RESET_CTRL, 32'd0);
    release `RESET_IN_CORE;
  endtask

  // Write DELAY_RULES and read back what it kept.
  task automatic delay_rules_step(input logic [31:0] value, input logic [31:0] expected,
                                  input string what);
    logic [31:0] word;
    write_reg(DELAY_RULES, value);
    read_reg(DELAY_RULES, word);
    if (word != expected)
      fail($sformatf("DELAY_RULES %s: wrote %h, reads %h, expected %h", what, value, word, expected));
    else
      $display("%0t tb_top: DELAY_RULES %s: wrote %h, reads %h", $realtime, what, value, word);
  endtask

  // Reset values, first-cycle accesses and the DELAY_RULES refusal, after the
  // traffic, so the slots keep the scenario's settings.
  task automatic core_register_checks();
    $display("%0t tb_top: core register checks", $realtime);

    // reset value read in the first cycle, each register once
    write_core_settings();
    hold_core_reset();
    read_at_release(2, DELAY_RULES, 32'hffff_ffff, DELAY_RULES_RESET);
    after_core_release();
    expect_core_reset_values("after the first clk_core reset");

    write_core_settings();
    hold_core_reset();
    read_at_release(2, FLOOR_CTRL, 32'hffff_ffff, FLOOR_CTRL_RESET);
    after_core_release();
    expect_core_reset_values("after the second clk_core reset");

    write_core_settings();
    hold_core_reset();
    read_at_release(2, SECOND_RATIO, 32'hffff_ffff, 32'd0);
    after_core_release();
    expect_core_reset_values("after the third clk_core reset");

    // refused write taken in the first cycle
    write_core_settings();
    hold_core_reset();
    write_at_core_release(DELAY_RULES, 32'h0001_0302);
    after_core_release();
    expect_reg(DELAY_RULES, 32'hffff_ffff, DELAY_REFUSED | DELAY_RULES_RESET,
               "refused DELAY_RULES write in the first cycle after the reset");
    expect_reg(SECOND_RATIO, 32'hffff_ffff, 32'd0, "SECOND_RATIO after the fourth clk_core reset");
    expect_reg(FLOOR_CTRL, 32'hffff_ffff, FLOOR_CTRL_RESET, "FLOOR_CTRL after the fourth clk_core reset");

    // refusal rules, each step from the state the one before left
    delay_rules_step(32'h0001_0804, 32'h0001_0804, "window 4 guard 8 accepted, refusal cleared");
    delay_rules_step(32'h0001_0704, 32'h8001_0804, "guard 7 below twice window 4 refused");
    delay_rules_step(32'h0000_1209, 32'h8001_0804, "window 9 refused, refusal kept");
    delay_rules_step(32'h0000_0201, 32'h0000_0201, "automatic with window 1 guard 2 accepted");
    delay_rules_step(32'h0000_0101, 32'h8000_0201, "guard 1 below twice window 1 refused with bit 16 clear");
    delay_rules_step(32'h0001_3f00, 32'h8000_0201, "window 0 refused");
    delay_rules_step(32'h8001_0201, 32'h0001_0201, "accepted with bit 31 written as 1");
    delay_rules_step(32'hffff_ffff, 32'h8001_0201, "all ones refused, window 15");
    delay_rules_step(32'h7fff_fff1, 32'h0001_3f01, "window 1 guard 63 accepted, unlisted bits dropped");
    delay_rules_step(32'h0001_3f09, 32'h8001_3f01, "window 9 refused");
    delay_rules_step(32'h0001_1008, 32'h0001_1008, "window 8 guard 16 accepted");
    delay_rules_step(32'h0001_0f08, 32'h8001_1008, "guard 15 below twice window 8 refused");
    delay_rules_step(32'h0001_0a05, 32'h0001_0a05, "window 5 guard 10 accepted");
    delay_rules_step(32'h0001_0302, 32'h8001_0a05, "guard 3 below twice window 2 refused");
    delay_rules_step(32'h0001_0603, 32'h0001_0603, "window 3 guard 6 accepted");
    delay_rules_step(32'h0001_0503, 32'h8001_0603, "guard 5 below twice window 3 refused");

    // field widths
    write_reg(SECOND_RATIO, 32'hffff_ffff);
    expect_reg(SECOND_RATIO, 32'hffff_ffff, 32'h0000_ffff, "SECOND_RATIO field width");
    write_reg(FLOOR_CTRL, 32'hffff_ffff);
    expect_reg(FLOOR_CTRL, 32'hffff_ffff, 32'h0000_0f11, "FLOOR_CTRL fields");
    write_reg(FLOOR_CTRL, 32'h0000_0000);
    expect_reg(FLOOR_CTRL, 32'hffff_ffff, 32'h0000_0000, "FLOOR_CTRL cleared");
    write_reg(SECOND_RATIO, 32'h0000_0000);
    expect_reg(SECOND_RATIO, 32'hffff_ffff, 32'h0000_0000, "SECOND_RATIO cleared");
    expect_reg(DELAY_RULES, 32'hffff_ffff, 32'h8001_0603, "DELAY_RULES refusal kept over other writes");
  endtask

  task read_reset_plan();
    string path;
    int    handle;
    string line;
    string kind;
    int    slot, index, replayed;

    if (!$value$plusargs("reset_plan=%s", path))
      $fatal(1, "FAIL tb_top: no +reset_plan");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s", path);
    while ($fgets(line, handle) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h %h %h", kind, slot, index, replayed) != 4 || kind != "reset")
        $fatal(1, "FAIL tb_top: unparsed reset plan line %s", line);
      if (plan_count == PLAN_LIMIT)
        $fatal(1, "FAIL tb_top: more than %0d resets in %s", PLAN_LIMIT, path);
      plan_slot[plan_count] = slot;
      plan_index[plan_count] = index;
      plan_replayed[plan_count] = replayed[0];
      plan_count++;
    end
    $fclose(handle);
    if (plan_count == 0)
      $fatal(1, "FAIL tb_top: %s names no reset", path);
    $display("tb_top: %0d clk_core resets planned", plan_count);
  endtask

  // Reset clk_core where the scenario's core_reset_before says. A replayed slot
  // is hit right after its occasion 0 starts, any other slot while the core is
  // idle before it. Both cases hold only when every slot before has been
  // released, which the register reads below confirm, so the model's flags and
  // floors are the ones the specification gives.
  task automatic core_reset_plan_traffic();
    int          replays;
    logic [11:0] slot;

    read_reset_plan();
    replays = 0;
    for (int i = 0; i < plan_count; i++) begin
      slot = 12'(plan_slot[i]);

      // wait for the point of the reset
      if (plan_replayed[i]) begin
        $display("%0t tb_top: waiting for occasion 0 of slot %0d", $realtime, slot);
        if (occasion_seen[{slot, 1'b0}])
          fail($sformatf("slot %0d started before the reset could be placed", slot));
        else begin
          do
            @(posedge `PROBE_CLK);
          while (!(`CORE.occ_start && `CORE.occ_desc[63:51] == {slot, 1'b0}));
          $display("%0t tb_top: occasion 0 of slot %0d started", $realtime, slot);
        end
      end else begin
        $display("%0t tb_top: waiting for %0d slots released before slot %0d", $realtime,
                 plan_index[i], slot);
        poll_reg(SLOTS_RELEASED, 32'hffff_ffff, 32'(plan_index[i]), 5000.0, "slots released before the reset");
      end

      // stop the replay and confirm the case
      write_reg(BRIDGE_CTRL, {28'd0, 1'b0, 1'b0, burst, 1'b1});
      expect_reg(SLOTS_RELEASED, 32'hffff_ffff, 32'(plan_index[i]), "slots released at the clk_core reset");
      expect_reg(SLOTS_REPLAYED, 32'hffff_ffff, 32'(plan_index[i] + replays + int'(plan_replayed[i])),
                 "slot headers sent at the clk_core reset");
      if (!plan_replayed[i] && occasion_seen[{slot, 1'b0}])
        fail($sformatf("slot %0d reached the core before its reset", slot));

      // reset with an access in the first cycle
      hold_core_reset();
      case (i % 3)
        0: read_at_release(2, DELAY_RULES, 32'hffff_ffff, DELAY_RULES_RESET);
        1: read_at_release(2, FLOOR_CTRL, 32'hffff_ffff, FLOOR_CTRL_RESET);
        default: read_at_release(2, SECOND_RATIO, 32'hffff_ffff, 32'd0);
      endcase
      after_core_release();
      expect_core_reset_values("after the clk_core reset");

      // configure again and let the bridge rewind
      configure_core();
      write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, burst, 1'b1});
      $display("%0t tb_top: replay enabled again after the reset at slot %0d", $realtime, slot);
      replays += int'(plan_replayed[i]);
    end
  endtask
