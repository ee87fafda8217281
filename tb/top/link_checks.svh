  // Retraining, release reset and held report tests

  localparam logic [15:0] RX_DELAY          = 16'h1048;

  // ------------------------------------------------------------------
  // Header errors after each training
  // ------------------------------------------------------------------

  int          retrain_count = 12;
  logic [31:0] header_errors_seen [4];

  // Fail once for every training that raises a lane's count.
  task automatic check_header_errors(input int training);
    logic [31:0] taps;
    logic [31:0] counts [4];
    bit          raised;

    read_reg(RX_DELAY, taps);
    raised = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      read_reg(RX_HEADER_ERRORS0 + 16'(4 * lane), counts[lane]);
      raised |= (counts[lane] != header_errors_seen[lane]);
      header_errors_seen[lane] = counts[lane];
    end
    $display("%0t tb_top: training %0d, RX_DELAY taps %0d %0d %0d %0d, RX_HEADER_ERRORS %0d %0d %0d %0d",
             $realtime, training, taps[6:0], taps[14:8], taps[22:16], taps[30:24],
             counts[0], counts[1], counts[2], counts[3]);
    if (raised)
      fail($sformatf("training %0d raised RX_HEADER_ERRORS to %0d %0d %0d %0d on a stream without an invalid sync header (rule: blocks with an invalid sync header while trained and locked, so 0 here)",
                     training, counts[0], counts[1], counts[2], counts[3]));
  endtask

  // The slots of the case pass before the first gap, so their reports stay
  // those of the model. Gaps then fall on the repeated stream, which the idle
  // bridge does not store.
  task automatic rx_retrain_traffic();
    logic [31:0] relocks;
    logic [31:0] relocks_now;
    logic [31:0] status;
    realtime     gap_ns;
    realtime     start;

    void'($value$plusargs("trainings=%d", retrain_count));
    for (int lane = 0; lane < 4; lane++)
      header_errors_seen[lane] = 32'd0;
    while ($realtime < sof_ns(scenario_slots) + 20000.0)
      #10us;
    check_header_errors(1);

    for (int training = 2; training <= retrain_count; training++) begin
      read_reg(RX_RELOCKS, relocks);
      gap_ns = $realtime + 1000.0;
      u_radio.clock_gap(longint'(gap_ns * 1000.0), longint'((gap_ns + 2000.0) * 1000.0));

      // wait for the relock that follows the gap
      start = $realtime;
      do begin
        #5us;
        read_reg(RX_STATUS, status);
        read_reg(RX_RELOCKS, relocks_now);
      end while (!(relocks_now == relocks + 1 && status[3:0] == 4'hf) &&
                 $realtime - start < SLOT_LIMIT_NS);
      if (status[3:0] != 4'hf || relocks_now != relocks + 1) begin
        fail($sformatf("training %0d: no relock within 20 slots, RX_STATUS %h, RX_RELOCKS %0d",
                       training, status, relocks_now));
        return;
      end
      $display("%0t tb_top: training %0d locked %0.1f us after the gap", $realtime, training,
               ($realtime - gap_ns - 2000.0) / 1000.0);

      // Let the counters cross into clk_sdram before they are read.
      #10us;
      check_header_errors(training);
    end
  endtask

  // ------------------------------------------------------------------
  // clk_rpt reset against the release handshake
  // ------------------------------------------------------------------

  localparam logic [9:0] K27_7_NEG_CODE = 10'b1101101000;
  localparam logic [9:0] K27_7_POS_CODE = 10'b0010010111;

  // Times of the last SLOT frame start, release edges and clk_rpt reset
  int      slot_frames = 0;
  realtime slot_frame_ns = 0.0;
  realtime rel_req_on_ns = 0.0;
  realtime rel_req_off_ns = 0.0;
  realtime rel_ack_on_ns = 0.0;
  realtime rel_ack_off_ns = 0.0;
  realtime rpt_reset_ns = 0.0;
  int      rpt_resets = 0;

  // The monitors read nets inside the chip, so the netlist build leaves them out.
`ifndef NETLIST_SIM
  // The frame starts when K27.7 enters lane 0's output shifter.
  always @(posedge u_dut.clk_rpt)
    if (`RESET_RPT && u_dut.u_report_link.phase[4] && u_dut.u_report_link.frame_is_slot &&
        (u_dut.u_report_link.g_lane[0].code == K27_7_NEG_CODE ||
         u_dut.u_report_link.g_lane[0].code == K27_7_POS_CODE)) begin
      slot_frame_ns = $realtime;
      slot_frames++;
    end

  always @(posedge u_dut.rel_req)
    rel_req_on_ns = $realtime;

  always @(negedge u_dut.rel_req)
    rel_req_off_ns = $realtime;

  always @(posedge u_dut.rel_ack)
    rel_ack_on_ns = $realtime;

  always @(negedge u_dut.rel_ack)
    rel_ack_off_ns = $realtime;

  always @(negedge `RESET_RPT) begin
    rpt_reset_ns = $realtime;
    rpt_resets++;
  end
`endif // NETLIST_SIM

  // one reset per slot, with its results
  realtime landed_ns [$];
  bit      release_through [$];
  realtime write_latency_ns = 300.0;
  string   error_landings = "";
  int      release_errors_seen = 0;
  int      slots_reset = 0;

  task automatic wait_slot_frame(input int count, input realtime limit_ns, output bit seen);
    while (slot_frames < count && $realtime < limit_ns)
      #20ns;
    seen = (slot_frames >= count);
    if (!seen)
      fail($sformatf("no SLOT record frame %0d by %0.1f us", count, limit_ns / 1000.0));
  endtask

  // Aim a clk_rpt reset at an offset after the next SLOT frame start.
  task automatic reset_after_slot_frame(input realtime offset_ns, output bit seen);
    logic [31:0] released_before, released_after, errors;
    realtime     frame_ns, issued_ns, landed;
    bit          through;
    int          resets_before;

    read_reg(SLOTS_RELEASED, released_before);
    wait_slot_frame(slot_frames + 1, $realtime + 200000.0, seen);
    if (!seen)
      return;
    frame_ns = slot_frame_ns;
    if (frame_ns + offset_ns - write_latency_ns > $realtime)
      #(frame_ns + offset_ns - write_latency_ns - $realtime);
    u_rpt.ignore_errors = 1'b1;
    resets_before = rpt_resets;
    issued_ns = $realtime;
    write_reg(RESET_CTRL, 32'h8);
    if (rpt_resets != resets_before + 1) begin
      fail("RESET_CTRL write did not reset clk_rpt");
      seen = 1'b0;
      return;
    end
    landed = rpt_reset_ns - frame_ns;
    // Aim with the shortest latency seen, so a reset lands at or after its aim.
    if (rpt_reset_ns - issued_ns < write_latency_ns)
      write_latency_ns = rpt_reset_ns - issued_ns;
    // The bridge has taken the release once it raises rel_ack.
    through = (rel_ack_on_ns > frame_ns && rel_ack_on_ns < rpt_reset_ns);
    while ($realtime < rpt_reset_ns + 1000.0)
      #10ns;
    write_reg(RESET_CTRL, 32'h0);
    #10us;
    u_rpt.drop_unpaired();
    u_rpt.ignore_errors = 1'b0;

    read_reg(SLOTS_RELEASED, released_after);
    read_reg(RELEASE_ERRORS, errors);
    slots_reset++;
    landed_ns.push_back(landed);
    release_through.push_back(through);
    $display("%0t tb_top: reset %0d aimed %0.0f ns, landed %0.1f ns after the SLOT frame start, release %s, SLOTS_RELEASED +%0d, RELEASE_ERRORS %0d",
             $realtime, slots_reset, offset_ns, landed, through ? "through" : "cut",
             released_after - released_before, errors);
    if (int'(errors) > release_errors_seen) begin
      fail($sformatf("RELEASE_ERRORS rose to %0d after a clk_rpt reset %0.1f ns after the SLOT frame start: a release named a ring entry not yet sent to the core (rule: rel_index held stable, and clk_rpt drops rel_req in its reset)",
                     errors, landed));
      release_errors_seen = int'(errors);
      error_landings = $sformatf("%s %0.1f", error_landings, landed);
    end
  endtask

  task automatic release_reset_finish();
    logic [31:0] stored, released, status, errors;
    realtime     start;

    // every stored slot released, ring empty
    while ($realtime < sof_ns(stored_slots) + 20000.0)
      #10us;
    start = $realtime;
    do begin
      #20us;
      read_reg(SLOTS_STORED, stored);
      read_reg(SLOTS_RELEASED, released);
      read_reg(BRIDGE_STATUS, status);
    end while (!(stored == 32'(stored_slots) && released == stored && status[8:0] == 9'd0) &&
               $realtime - start < 2.0e6);
    $display("%0t tb_top: %0d slots stored, %0d released, %0d ring entries in use", $realtime,
             stored, released, status[8:0]);
    if (stored != 32'(stored_slots))
      fail($sformatf("%0d slots stored, expected %0d", stored, stored_slots));
    if (released != stored || status[8:0] != 9'd0)
      fail($sformatf("ring not drained 2 ms after the last slot: %0d stored, %0d released, %0d entries in use",
                     stored, released, status[8:0]));
    read_reg(RELEASE_ERRORS, errors);
    if (errors != 0)
      fail($sformatf("RELEASE_ERRORS %0d at the end, expected 0", errors));
    $display("tb_top: report link receiver errors %0d (ignored during resets %0d), USB model errors %0d",
             u_rpt.error_count(), u_rpt.ignored_errors, u_usb.error_count());
    if (u_rpt.error_count() != 0)
      fail("report link errors");
    if (u_usb.error_count() != 0)
      fail("USB protocol or response errors");
    if (u_sdram.violations != 0)
      fail($sformatf("%0d SDRAM protocol violations", u_sdram.violations));
    u_rpt.close_file();
    if (failures != 0)
      $fatal(1, "FAIL tb_top %s: %0d errors", test_name, failures);
    $display("PASS tb_top %s", test_name);
    $finish;
  endtask

  // Sweep offsets coarsely, then finely across the handshake, and finish.
  // Icarus 13 crashes at start-up on a queue declared inside this automatic
  // task, so the landings queue is a module variable.
  realtime landings [$];

  task automatic release_reset_traffic();
    realtime first_frame, request_on, request_off, acknowledge_off, through_first, fine_low, fine_high;
    realtime widest, widest_at, next, offset;
    int      spare;
    bit      seen;

    // handshake times of the first slot, without a reset
    wait_slot_frame(1, sof_ns(1) + 1.0e6, seen);
    if (!seen)
      release_reset_finish();
    first_frame = slot_frame_ns;
    while (!(rel_ack_off_ns > first_frame) && $realtime - first_frame < 20000.0)
      #20ns;
    request_on = rel_req_on_ns - first_frame;
    request_off = rel_req_off_ns - first_frame;
    acknowledge_off = rel_ack_off_ns - first_frame;
    $display("%0t tb_top: first SLOT frame, rel_req %0.1f to %0.1f ns and rel_ack low %0.1f ns after its start",
             $realtime, request_on, request_off, acknowledge_off);
    if (!(request_on > 0.0 && request_off > request_on && acknowledge_off > request_off)) begin
      fail("no release handshake after the first SLOT record");
      release_reset_finish();
    end

    // Sweep coarsely from late to early, so the write latency is known before
    // the early aims. A few slots are kept in hand for records that a reset takes.
    spare = stored_slots - 10;
    through_first = -1.0;
    for (int step = 0; 1200.0 - 40.0 * step >= 40.0 && spare > 0; step++) begin
      offset = 1200.0 - 40.0 * step;
      reset_after_slot_frame(offset, seen);
      spare--;
      if (!seen)
        release_reset_finish();
      if (release_through[release_through.size() - 1] &&
          (through_first < 0.0 || landed_ns[landed_ns.size() - 1] < through_first))
        through_first = landed_ns[landed_ns.size() - 1];
    end

    // sweep finely across the handshake and the earliest coarse release
    fine_low = request_on - 60.0;
    fine_high = acknowledge_off + 40.0;
    if (through_first >= 0.0 && through_first - 60.0 < fine_low)
      fine_low = through_first - 60.0;
    if (through_first + 40.0 > fine_high)
      fine_high = through_first + 40.0;
    $display("%0t tb_top: fine sweep from %0.1f to %0.1f ns, %0d slots left", $realtime, fine_low,
             fine_high, spare);
    for (int step = 0; fine_low + 3.0 * step <= fine_high && spare > 0; step++) begin
      offset = fine_low + 3.0 * step;
      reset_after_slot_frame(offset, seen);
      spare--;
      if (!seen)
        release_reset_finish();
    end

    // fill the widest gap between landings while slots remain
    forever begin
      landings = {};
      foreach (landed_ns[i])
        if (landed_ns[i] >= fine_low && landed_ns[i] <= fine_high)
          landings.push_back(landed_ns[i]);
      landings.push_back(fine_low);
      landings.push_back(fine_high);
      widest = 0.0;
      widest_at = 0.0;
      foreach (landings[i]) begin
        next = fine_high;
        foreach (landings[j])
          if (landings[j] > landings[i] && landings[j] < next)
            next = landings[j];
        if (next - landings[i] > widest) begin
          widest = next - landings[i];
          widest_at = (next + landings[i]) / 2.0;
        end
      end
      if (widest <= 7.0 || spare == 0)
        break;
      reset_after_slot_frame(widest_at - widest / 2.0 + 1.0, seen);
      spare--;
      if (!seen)
        release_reset_finish();
    end
    $display("tb_top: RELEASE_ERRORS reached %0d, rising after resets landed at (ns):%s",
             release_errors_seen, error_landings);
    $display("tb_top: %0d resets, fine sweep %0.1f to %0.1f ns with %0d landings, widest gap %0.1f ns",
             slots_reset, fine_low, fine_high, landings.size() - 2, widest);
    if (widest > 7.0)
      fail($sformatf("the fine sweep left a gap of %0.1f ns around %0.1f ns", widest, widest_at));
    release_reset_finish();
  endtask

  // Skipped slots behind a held report output

  // The report FIFO holds 512 words, so 128 records.
  localparam int REPORT_FIFO_RECORDS = 128;

  // bin count of each skipped slot index from the script, -1 where the slot is processed
  int held_bins [];

  task automatic held_skip_load();
    int    handle;
    string line;
    string kind;
    string name;
    int    data;

    held_bins = new[scenario_slots];
    foreach (held_bins[i])
      held_bins[i] = -1;
    handle = $fopen(script_path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s", script_path);
    while ($fgets(line, handle) != 0) begin
      if (line.substr(0, 4) != "param")
        continue;
      void'($sscanf(line, "%s %s %h", kind, name, data));
      foreach (held_bins[i])
        if (name == $sformatf("skip_bins_%0d", i))
          held_bins[i] = data;
    end
    $fclose(handle);
  endtask

  task automatic held_skip_status(input string when, output logic [31:0] stored, output logic [31:0] replayed,
                                  output logic [31:0] users, output logic [31:0] slots);
    read_reg(SLOTS_STORED, stored);
    read_reg(SLOTS_REPLAYED, replayed);
    read_reg(USERS_REPORTED, users);
    read_reg(SLOTS_PROCESSED, slots);
    $display("%0t tb_top: %s: %0d slots stored, %0d sent to the core, %0d USER and %0d SLOT records in the report FIFO, %0d records received",
             $realtime, when, stored, replayed, users, slots, u_rpt.records);
  endtask

  // RPT_CTRL 0 from before the first SOF until every slot but the last has
  // been stored and sent to the core, and the last of them skipped. The first
  // slot's USER records fill the report FIFO, so every later record waits.
  task automatic held_skip_traffic();
    logic [31:0] stored, replayed, users, slots;
    int          last;

    held_skip_load();
    last = scenario_slots - 1;
    for (int index = 0; index < scenario_slots; index++)
      if (held_bins[index] >= 0)
        $display("tb_top: slot index %0d (slot %0d) has %0d bins", index, (first_slot_number + index) % 4096,
                 held_bins[index]);
    if ($realtime >= sof_ns(0))
      fail("configuration ran past the first SOF, so RPT_CTRL 0 comes too late");
    write_reg(RPT_CTRL, 32'h0);
    $display("%0t tb_top: RPT_CTRL 0, first SOF at %0.1f us", $realtime, sof_ns(0) / 1000.0);

    // each slot stored before the next starts
    for (int index = 1; index < last; index++) begin
      while ($realtime < sof_ns(index))
        #1us;
      held_skip_status($sformatf("slot index %0d starts", index), stored, replayed, users, slots);
      if (stored < 32'(index))
        fail($sformatf("slot index %0d not stored when slot index %0d starts", index - 1, index));
    end

    // Let the core skip the words of the last skipped slot once it has them.
    while ($realtime < sof_ns(last)) begin
      read_reg(SLOTS_REPLAYED, replayed);
      if (replayed >= 32'(last))
        break;
      #1us;
    end
    #(2.0 * slot_cycles(0) * CORE_CYCLE_NS);
    held_skip_status("before RPT_CTRL 1", stored, replayed, users, slots);
    if ($realtime >= sof_ns(last))
      fail($sformatf("the hold lasts past the SOF of the last slot at %0.1f us", sof_ns(last) / 1000.0));
    if (stored != 32'(last) || replayed != 32'(last))
      fail($sformatf("%0d slots stored and %0d sent to the core before RPT_CTRL 1, expected %0d", stored,
                     replayed, last));
    if (users != 32'(REPORT_FIFO_RECORDS) || slots != 32'd0 || u_rpt.records != 0)
      fail($sformatf("report output not held: %0d USER and %0d SLOT records in the report FIFO, %0d received, expected %0d USER records filling it",
                     users, slots, u_rpt.records, REPORT_FIFO_RECORDS));
    write_reg(RPT_CTRL, 32'h1);
    $display("%0t tb_top: RPT_CTRL 1, last slot due at %0.1f us", $realtime, sof_ns(last) / 1000.0);
  endtask

  // Every slot gets exactly one SLOT record, in slot order, and a skipped slot
  // only its SLOT record, damaged, with no users and the bin count of its SOF.
  logic [127:0] held_records [$];
  int           held_slot_at [];
  int           held_counts [];

  task automatic held_skip_check();
    logic [127:0] record;
    int           index;
    int           previous;
    int           skipped;

    held_records = {};
    held_slot_at = new[scenario_slots];
    for (int i = 0; i < u_rpt.record_queue.size(); i++) begin
      record = u_rpt.record_queue[i];
      held_records.push_back(record);
      index = (int'(record[107:96]) - first_slot_number + 4096) % 4096;
      if (record[127:124] == 4'h2 && index < scenario_slots)
        held_slot_at[index] = i;
    end

    // Swap the SLOT records of slot indices 1 and 2, clear the damaged flag of
    // 3, give 4 a user and 5 another bin count, and add a USER record of 6 and
    // a SLOT record of a slot that was not sent.
    if (has_plant("held_records") && scenario_slots > 6) begin
      record = held_records[held_slot_at[1]];
      held_records[held_slot_at[1]] = held_records[held_slot_at[2]];
      held_records[held_slot_at[2]] = record;
      record = held_records[held_slot_at[3]];
      held_records[held_slot_at[3]] = record & ~(128'd1 << 120);
      record = held_records[held_slot_at[4]];
      held_records[held_slot_at[4]] = record | (128'd1 << 64);
      record = held_records[held_slot_at[5]];
      held_records[held_slot_at[5]] = record ^ (128'd1 << 16);
      record = held_records[held_slot_at[6]];
      held_records.push_back({4'h1, record[123:0]});
      held_records.push_back({record[127:108], 12'((first_slot_number + scenario_slots) % 4096), record[95:0]});
    end

    held_counts = new[scenario_slots];
    previous = -1;
    for (int i = 0; i < held_records.size(); i++) begin
      record = held_records[i];
      index = (int'(record[107:96]) - first_slot_number + 4096) % 4096;
      if (index >= scenario_slots) begin
        fail($sformatf("record %h of a slot that was not sent", record));
        continue;
      end
      if (record[127:124] == 4'h1 && held_bins[index] >= 0)
        fail($sformatf("USER record %h of skipped slot %0d", record, record[107:96]));
      if (record[127:124] != 4'h2)
        continue;
      $display("tb_top: SLOT record %h of slot %0d (index %0d) at %0.1f us", record, record[107:96], index,
               u_rpt.record_time[i] / 1000.0);
      held_counts[index]++;
      if (index <= previous)
        fail($sformatf("SLOT record of slot index %0d after that of slot index %0d: records leave in slot order",
                       index, previous));
      previous = index;
      if (held_bins[index] < 0)
        continue;
      if (record[120] !== 1'b1)
        fail($sformatf("SLOT record of skipped slot %0d without the damaged flag", record[107:96]));
      if (record[79:64] !== 16'd0)
        fail($sformatf("skipped slot %0d reports users (W1 %h)", record[107:96], record[95:64]));
      if (int'(record[23:16]) != held_bins[index])
        fail($sformatf("SLOT record of skipped slot %0d gives %0d bins, its SOF %0d", record[107:96],
                       record[23:16], held_bins[index]));
    end

    skipped = 0;
    foreach (held_counts[i]) begin
      if (held_bins[i] >= 0)
        skipped++;
      if (held_counts[i] != 1)
        fail($sformatf("%0d SLOT records of slot %0d (index %0d), expected exactly one: none may be dropped while RPT_CTRL holds the output",
                       held_counts[i], (first_slot_number + i) % 4096, i));
    end
    expect_reg(SLOTS_DAMAGED, 32'hffff_ffff, 32'(skipped), "damaged slots, one for each skipped slot");
    expect_reg(SLOTS_PROCESSED, 32'hffff_ffff, 32'(scenario_slots), "SLOT records taken by the report FIFO");
  endtask
