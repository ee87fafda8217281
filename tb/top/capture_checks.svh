// Slot close and capture checks

  localparam real CORE_CYCLE_NS  = 20.0;
  localparam real BLOCK_BITS     = 36.0;

  // A record is a frame of 12 symbols on the report link (0.4 us), and a slot
  // has at most 128 USER records and its SLOT record.
  localparam real RECORD_NS      = 400.0;
  localparam int  SLOT_RECORDS   = 129;

  // The lane FIFOs hold at most one write burst per lane when the last lane
  // ends its frame, which the SDRAM writes in about 2 us. The limit leaves
  // room for a refresh and a replay burst in between.
  localparam real CLOSE_LIMIT_NS = 20000.0;
  localparam real REPLAY_START_NS = 10000.0;

  function automatic int script_param(input string name);
    int    handle;
    string line;
    string kind;
    string found;
    int    data;

    handle = $fopen(script_path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s", script_path);
    while ($fgets(line, handle) != 0) begin
      if (line.substr(0, 4) != "param")
        continue;
      void'($sscanf(line, "%s %s %h", kind, found, data));
      if (found == name) begin
        $fclose(handle);
        return data;
      end
    end
    $fclose(handle);
    $fatal(1, "FAIL tb_top: no parameter %s in %s", name, script_path);
    return 0;
  endfunction

  function automatic realtime blocks_ns(input real blocks);
    return blocks * BLOCK_BITS * u_radio.bit_ps / 1000.0;
  endfunction

  // clk_core cycles from a slot's first replay word to its SLOT record: a
  // skipped slot drops 96 words per clamped bin, a processed one accumulates
  // occasion 0, drains it, and merges occasion 1 within 16,383 cycles of its
  // drain start
  function automatic real slot_cycles(input int bin_count);
    if (bin_count < 16)
      return 96.0 * 16.0 + 2.0;
    if (bin_count > 251)
      return 96.0 * 251.0 + 2.0;
    return 64.0 * real'(bin_count) + 8192.0 + 16383.0;
  endfunction

  function automatic realtime report_limit_ns(input int bin_count);
    return CLOSE_LIMIT_NS + REPLAY_START_NS + slot_cycles(bin_count) * CORE_CYCLE_NS +
           real'(SLOT_RECORDS) * RECORD_NS;
  endfunction

  function automatic int slot_record_at(input int number);
    logic [127:0] record;
    for (int i = 0; i < u_rpt.record_queue.size(); i++) begin
      record = u_rpt.record_queue[i];
      if (record[127:124] == 4'h2 && int'(record[107:96]) == number)
        return i;
    end
    return -1;
  endfunction

  task automatic stop_on_failure();
    if (failures != 0)
      $fatal(1, "FAIL tb_top %s: %0d errors", test_name, failures);
  endtask

  // A slot whose lane frames end before the regions are full
  task automatic lane_end_traffic();
    int           bin_count;
    int           number;
    int           header_errors;
    int           index;
    realtime      ended_ns;
    realtime      limit_ns;
    logic [31:0]  value;
    logic [31:0]  status;
    logic [127:0] record;
    logic [127:0] queued;

    bin_count = script_param("lane_end_bins");
    header_errors = script_param("lane_end_header_errors");
    number = first_slot_number;
    ended_ns = sof_ns(0) + blocks_ns(real'(script_param("lane_end_blocks")));
    $display("%0t tb_top: slot %0d with %0d bins, last lane frame ends at %0.1f us", $realtime, number,
             bin_count, ended_ns / 1000.0);
    while ($realtime < ended_ns)
      #1us;

    // slot closed by its last lane
    do begin
      read_reg(SLOTS_STORED, value);
      if (value == 32'd1)
        break;
      #1us;
    end while ($realtime < ended_ns + CLOSE_LIMIT_NS);
    if (value != 32'd1) begin
      read_reg(BRIDGE_STATUS, status);
      fail({$sformatf("slot %0d of %0d bins not closed %0.1f us after every lane ended its frame (SLOTS_STORED %0d, BRIDGE_STATUS %h)",
                      number, bin_count, ($realtime - ended_ns) / 1000.0, value, status),
            ": a slot must close when every lane has ended its frame (EOF, abort or an SOF in the frame)"});
      stop_on_failure();
    end
    $display("%0t tb_top: slot %0d stored %0.1f us after its last lane frame ended", $realtime, number,
             ($realtime - ended_ns) / 1000.0);

    // its SLOT record
    limit_ns = ended_ns + report_limit_ns(bin_count);
    while (slot_record_at(number) < 0 && $realtime < limit_ns)
      #1us;
    index = slot_record_at(number);
    if (index < 0) begin
      fail({$sformatf("no SLOT record of slot %0d %0.1f us after its lanes ended their frames (limit %0.1f us)",
                      number, ($realtime - ended_ns) / 1000.0, (limit_ns - ended_ns) / 1000.0),
            ": a slot is reported once its last lane has ended its frame, without waiting for more words"});
      stop_on_failure();
    end
    record = u_rpt.record_queue[index];
    $display("%0t tb_top: SLOT record %h of slot %0d %0.1f us after the last lane frame ended (limit %0.1f us)",
             $realtime, record, number, (u_rpt.record_time[index] - ended_ns) / 1000.0,
             (limit_ns - ended_ns) / 1000.0);
    if (record[120] !== 1'b1)
      fail($sformatf("SLOT record of slot %0d without the damaged flag: a slot whose frames end before its regions are full is stored damaged",
                     number));
    if (record[88:80] !== 9'd0 || record[23:16] !== 8'(bin_count))
      fail($sformatf("SLOT record of slot %0d gives ring index %0d and %0d bins, expected 0 and %0d", number,
                     record[88:80], record[23:16], bin_count));
    if (bin_count < 16 && record[79:64] !== 16'd0)
      fail($sformatf("skipped slot %0d reports users (W1 %h)", number, record[95:64]));
    // copy each queued record out first, because Icarus takes no part-select of a queue element
    for (int i = 0; i < index; i++) begin
      queued = u_rpt.record_queue[i];
      if (queued[120] !== 1'b1 || int'(queued[107:96]) != number)
        fail($sformatf("record %h ahead of the SLOT record of damaged slot %0d", queued, number));
    end
    expect_reg(SLOTS_DAMAGED, 32'hffff_ffff, 32'd1, "damaged slots counted");

    // the input did what the case says
    value = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      read_reg(RX_HEADER_ERRORS0 + 16'(4 * lane), status);
      value += status;
    end
    if (value != 32'(header_errors))
      fail($sformatf("%0d header errors counted, the case has %0d", value, header_errors));
    stop_on_failure();
  endtask

  // A ring filled and dropped while the core is disabled, then new slots
  int core_on_first = 0;

  task automatic core_off_traffic();
    int          old_slots;
    int          new_stored;
    int          pending;
    realtime     new_sof_ns;
    realtime     new_end_ns;
    realtime     enable_ns;
    realtime     changed_ns;
    realtime     deadline_ns;
    realtime     shown_ns;
    logic [31:0] value;
    logic [31:0] replayed;
    logic [31:0] status;
    logic [31:0] released;
    logic [31:0] dropped;
    int          reported;

    old_slots = script_param("old_slots");
    new_stored = script_param("new_stored");
    core_on_first = (first_slot_number + old_slots) % 4096;
    new_sof_ns = sof_ns(0) + blocks_ns(real'(script_param("new_start")));
    new_end_ns = new_sof_ns + blocks_ns(real'((script_param("new_slots") - 1) * script_param("new_blocks") +
                                              24 * 16 + 2));

    // streaming capture with the core disabled and no replay
    if ($realtime > sof_ns(0) - 5000.0) begin
      fail("configuration ran too close to the first SOF to disable the core");
      stop_on_failure();
    end
    write_reg(CORE_CTRL, 32'h0);
    write_reg(BRIDGE_CTRL, 32'h1);
    while ($realtime < sof_ns(0) + blocks_ns(real'(old_slots * script_param("old_blocks"))) + 20000.0)
      #10us;
    poll_reg(SLOTS_STORED, 32'hffff_ffff, 32'(RING_ENTRIES), 100.0, "ring filled while the core is disabled");
    expect_reg(BRIDGE_STATUS, 32'h0007_01ff, 32'h0006_0155, "full ring");
    expect_reg(SLOTS_RELEASED, 32'hffff_ffff, 32'd0, "nothing released");
    stop_on_failure();
    $display("%0t tb_top: %0d slots stored with the core disabled, replay enabled", $realtime, RING_ENTRIES);

    // Replay with the core still disabled until it has dropped the ring. A
    // bridge that holds the stream meanwhile shows no progress, and the core
    // is then enabled at once.
    write_reg(BRIDGE_CTRL, 32'h9);
    changed_ns = $realtime;
    read_reg(SLOTS_REPLAYED, replayed);
    shown_ns = $realtime;
    forever begin
      #20us;
      read_reg(SLOTS_REPLAYED, value);
      if (value != replayed)
        changed_ns = $realtime;
      replayed = value;
      if (replayed >= 32'(RING_ENTRIES)) begin
        #(slot_cycles(0) * CORE_CYCLE_NS + 10000.0);
        break;
      end
      if ($realtime - changed_ns > 200000.0)
        break;
      if ($realtime > new_sof_ns - 100000.0) begin
        fail($sformatf("the disabled core took %0d of %0d replayed slots before the new slots came", replayed,
                       RING_ENTRIES));
        stop_on_failure();
      end
      if ($realtime - shown_ns > 1.0e6) begin
        $display("%0t tb_top: %0d slots replayed to the disabled core", $realtime, replayed);
        shown_ns = $realtime;
      end
    end
    $display("%0t tb_top: %0d slots replayed to the disabled core, enabling it", $realtime, replayed);

    // Each old slot not yet replayed may be replayed and skipped after the enable.
    write_reg(CORE_CTRL, 32'h1);
    enable_ns = $realtime;
    pending = RING_ENTRIES - int'(replayed);
    deadline_ns = enable_ns + real'(pending) * slot_cycles(0) * CORE_CYCLE_NS;
    if (deadline_ns < new_end_ns)
      deadline_ns = new_end_ns;
    deadline_ns += real'(new_stored) * (report_limit_ns(16) - CLOSE_LIMIT_NS - REPLAY_START_NS) +
                   CLOSE_LIMIT_NS + REPLAY_START_NS;
    $display("%0t tb_top: new slots from %0.1f us, every one reported by %0.1f us", $realtime,
             new_sof_ns / 1000.0, deadline_ns / 1000.0);
    if (deadline_ns > sof_ns(1)) begin
      fail("the radio stream ends before the limit for the new slots");
      stop_on_failure();
    end

    // new slots stored, processed and reported
    shown_ns = $realtime;
    do begin
      reported = 0;
      for (int k = 0; k < new_stored; k++)
        if (slot_record_at((core_on_first + 2 * k) % 4096) >= 0)
          reported++;
      if (reported == new_stored)
        break;
      if ($realtime - shown_ns > 1.0e6) begin
        $display("%0t tb_top: %0d records received, %0d of %0d new slots reported", $realtime,
                 u_rpt.records, reported, new_stored);
        shown_ns = $realtime;
      end
      #10us;
    end while ($realtime < deadline_ns);
    read_reg(SLOTS_STORED, value);
    read_reg(SLOTS_RELEASED, released);
    read_reg(SLOTS_DROPPED, dropped);
    read_reg(BRIDGE_STATUS, status);
    $display("%0t tb_top: %0d of %0d new slots reported, SLOTS_STORED %0d, SLOTS_RELEASED %0d, SLOTS_DROPPED %0d, BRIDGE_STATUS %h",
             $realtime, reported, new_stored, value, released, dropped, status);
    if (reported != new_stored || value != 32'(RING_ENTRIES + new_stored)) begin
      fail({$sformatf("%0d of %0d new slots reported and %0d stored %0.1f us after CORE_CTRL bit 0 was set",
                      reported, new_stored, int'(value) - RING_ENTRIES, ($realtime - enable_ns) / 1000.0),
            ": slots dropped while CORE_CTRL bit 0 is clear must not keep later slots from being stored, processed and reported"});
      stop_on_failure();
    end

    // no record may follow once the ring has drained
    wait_drained($realtime);
    expect_reg(RESET_STATUS, 32'hf, 32'h0, "no domain reset");
    core_on_records();
  endtask

  // Records of old slots may come first, each as the SLOT record of a skipped
  // slot. The rest must be the new slots', which are kept for check_reports.py.
  task automatic core_on_records();
    int           file;
    int           number;
    int           last_old;
    int           old_count;
    int           new_count;
    logic [127:0] record;
    logic [127:0] skipped;

    file = $fopen({out_dir, "/reports_core_on.hex"}, "w");
    if (file == 0)
      $fatal(1, "FAIL tb_top: cannot write %s/reports_core_on.hex", out_dir);
    $fdisplay(file, "# w0(32) w1(32) w2(32) w3(32)");
    last_old = -1;
    old_count = 0;
    new_count = 0;
    for (int i = 0; i < u_rpt.record_queue.size(); i++) begin
      record = u_rpt.record_queue[i];
      number = int'(record[107:96]);
      if ((number - first_slot_number + 4096) % 4096 >= (core_on_first - first_slot_number + 4096) % 4096) begin
        $fdisplay(file, "%08h %08h %08h %08h", record[127:96], record[95:64], record[63:32], record[31:0]);
        new_count++;
        continue;
      end
      skipped = {4'h2, 2'b00, record[121], 1'b1, 4'h0, 1'b1, 7'd0, 12'(number),
                 7'd0, 9'(((number - first_slot_number + 4096) % 4096) / 2), 16'd0, 32'd0, 32'd0};
      if (new_count != 0 || number % 2 != 0 || number <= last_old || record !== skipped)
        fail({$sformatf("record %0d (%h) of slot %0d", i, record, number),
              ": a slot stored before the enable may only be reported ahead of the new slots, once, by a SLOT record with the damaged flag and no users"});
      last_old = number;
      old_count++;
    end
    $fclose(file);
    $display("%0t tb_top: %0d SLOT records of slots stored before the enable, %0d records of the new slots",
             $realtime, old_count, new_count);
  endtask

  // Lane FIFO overflow in one slot, then three whole slots back to back
  localparam logic [15:0] REFRESH_INTERVAL = 16'h102c;
  localparam int          KIND_SOF   = 1;
  localparam int          KIND_EOF   = 2;
  localparam int          KIND_ABORT = 3;

  bit overflow_watch = 1'b0;
  int overflow_last_sof [4] = '{-1, -1, -1, -1};
  int overflow_aborted [4] = '{-1, -1, -1, -1};
  bit overflow_taken [4][4];
  bit overflow_whole [4][4];

  // Log the frame words that each lane writes into its FIFO, so the run
  // shows which lanes overflowed and which SOFs they took.
`ifndef NETLIST_SIM
  always @(posedge u_dut.clk_fh)
    if (overflow_watch)
      for (int lane = 0; lane < 4; lane++) begin
        int          kind;
        logic [31:0] word;
        int          index;
        if (u_dut.lane_valid[lane] !== 1'b1)
          continue;
        kind = int'(u_dut.lane_kind[2 * lane +: 2]);
        word = u_dut.lane_data[32 * lane +: 32];
        if (kind == KIND_SOF) begin
          overflow_last_sof[lane] = int'(word[23:12]);
          index = (overflow_last_sof[lane] - first_slot_number + 4096) % 4096;
          if (index < 4)
            overflow_taken[lane][index] = 1'b1;
          $display("%0t tb_top: lane %0d takes the SOF of slot %0d", $realtime, lane, word[23:12]);
        end else if (kind == KIND_EOF) begin
          index = (overflow_last_sof[lane] - first_slot_number + 4096) % 4096;
          if (index < 4 && word[1:0] == 2'b11)
            overflow_whole[lane][index] = 1'b1;
          $display("%0t tb_top: lane %0d ends slot %0d with an EOF (CRC good %b, length good %b)",
                   $realtime, lane, overflow_last_sof[lane], word[0], word[1]);
        end else if (kind == KIND_ABORT) begin
          if (word[0] && overflow_aborted[lane] < 0)
            overflow_aborted[lane] = overflow_last_sof[lane];
          $display("%0t tb_top: lane %0d aborts slot %0d (reason %b%s)", $realtime, lane,
                   overflow_last_sof[lane], word[2:0], word[0] ? ", FIFO overflow" : "");
        end
      end
`endif // NETLIST_SIM

  // Icarus 13 takes no ternary between a string variable and a literal, so
  // the words for empty lists and missing records are chosen with if.
  function automatic string listed(input string text);
    if (text == "")
      return " (none)";
    return text;
  endfunction

  function automatic string slot_outcome(input int found, input logic [3:0] flags);
    if (found < 0)
      return "missed";
    return $sformatf("reported with flags %0d", flags);
  endfunction

  task automatic lane_overflow_traffic();
    int           number;
    int           frame_blocks;
    int           index [4];
    realtime      refresh_off_ns;
    realtime      refresh_on_ns;
    realtime      last_end_ns;
    realtime      limit_ns;
    realtime      shown_ns;
    logic [31:0]  value;
    logic [31:0]  stored;
    logic [31:0]  last_stored;
    logic [127:0] record;
    logic [3:0]   flags [4];
    int           gap_first [4];
    int           gap_count [4];
    string        taken;
    string        ignored;
    string        whole;
    string        cut;
    string        first;
    int           missed;
    bit           whole_next;

    number = first_slot_number;
    frame_blocks = script_param("overflow_frame_blocks");
    refresh_off_ns = sof_ns(0) + blocks_ns(real'(script_param("overflow_refresh_off")));
    refresh_on_ns = sof_ns(0) + blocks_ns(real'(frame_blocks + script_param("overflow_refresh_on")));
    last_end_ns = sof_ns(0) + blocks_ns(real'(4 * frame_blocks + script_param("overflow_gap_blocks")));
    $display("%0t tb_top: slot %0d from %0.1f us, slots %0d to %0d back to back from %0.1f us to %0.1f us",
             $realtime, number, sof_ns(0) / 1000.0, number + 1, number + 3,
             (last_end_ns - blocks_ns(real'(3 * frame_blocks))) / 1000.0, last_end_ns / 1000.0);
    overflow_watch = 1'b1;

    // refresh only, so the lane FIFOs overflow in slot B
    if ($realtime > refresh_off_ns) begin
      fail($sformatf("configuration ran until %0.1f us, past the REFRESH_INTERVAL write due at %0.1f us",
                     $realtime / 1000.0, refresh_off_ns / 1000.0));
      stop_on_failure();
    end
    while ($realtime < refresh_off_ns)
      #100ns;
    write_reg(REFRESH_INTERVAL, 32'd1);
    $display("%0t tb_top: REFRESH_INTERVAL 1 written in slot %0d", $realtime, number);

    // refresh back to normal behind the aborted frames
    while ($realtime < refresh_on_ns)
      #100ns;
    write_reg(REFRESH_INTERVAL, 32'd2000);
    $display("%0t tb_top: REFRESH_INTERVAL 2000 written, %0.1f us after the EOF of slot %0d", $realtime,
             ($realtime - refresh_on_ns) / 1000.0 + blocks_ns(real'(script_param("overflow_refresh_on"))) / 1000.0,
             number);
    if ($realtime > refresh_on_ns + blocks_ns(10.0))
      fail("the REFRESH_INTERVAL 2000 write ended more than 10 blocks late");

    // Watch SLOTS_STORED until the frames have ended, then wait for the
    // SLOT record of the last slot, which leaves after those of the others.
    last_stored = 32'hffff_ffff;
    limit_ns = last_end_ns + CLOSE_LIMIT_NS + REPLAY_START_NS +
               4.0 * (slot_cycles(36) * CORE_CYCLE_NS + real'(SLOT_RECORDS) * RECORD_NS);
    shown_ns = $realtime;
    while ($realtime < limit_ns) begin
      if ($realtime < last_end_ns + CLOSE_LIMIT_NS) begin
        read_reg(SLOTS_STORED, stored);
        if (stored != last_stored)
          $display("%0t tb_top: SLOTS_STORED %0d", $realtime, stored);
        last_stored = stored;
      end else if (slot_record_at((number + 3) % 4096) >= 0)
        break;
      if ($realtime - shown_ns > 200000.0) begin
        $display("%0t tb_top: %0d records received", $realtime, u_rpt.records);
        shown_ns = $realtime;
      end
      #2us;
    end
    overflow_watch = 1'b0;

    // what the lanes did
    for (int lane = 0; lane < 4; lane++) begin
      taken = "";
      ignored = "";
      for (int k = 0; k < 4; k++)
        if (overflow_taken[lane][k])
          taken = {taken, $sformatf(" %0d", number + k)};
        else
          ignored = {ignored, $sformatf(" %0d", number + k)};
      first = "";
      if (overflow_aborted[lane] >= 0)
        first = $sformatf(" %0d", overflow_aborted[lane]);
      $display("%0t tb_top: lane %0d, first FIFO overflow in slot%s, SOFs taken%s, SOFs ignored%s", $realtime,
               lane, listed(first), listed(taken), listed(ignored));
    end
    whole = "";
    cut = "";
    for (int k = 0; k < 4; k++)
      if (overflow_whole[0][k] && overflow_whole[1][k] && overflow_whole[2][k] && overflow_whole[3][k])
        whole = {whole, $sformatf(" %0d", number + k)};
      else
        cut = {cut, $sformatf(" %0d", number + k)};
    $display("%0t tb_top: slots written whole into every lane FIFO:%s, cut or missed on some lane:%s", $realtime,
             listed(whole), listed(cut));
    read_reg(LANE_HIGH_WATER, value);
    $display("%0t tb_top: LANE_HIGH_WATER %0d", $realtime, value[8:0]);

    // the input did what the case says
    for (int lane = 0; lane < 4; lane++)
      if (overflow_aborted[lane] != number)
        fail($sformatf("lane %0d did not abort slot %0d for a FIFO overflow, so the case does not hold", lane,
                       number));
    if (value[8:0] != 9'd511)
      fail($sformatf("LANE_HIGH_WATER %0d, the case needs a full lane FIFO (511)", value[8:0]));
    stop_on_failure();

    // SLOT records of the four slots
    for (int k = 0; k < 4; k++) begin
      index[k] = slot_record_at((number + k) % 4096);
      if (index[k] < 0) begin
        flags[k] = 4'h0;
        gap_first[k] = 0;
        gap_count[k] = 0;
        $display("%0t tb_top: slot %0d has no SLOT record", $realtime, number + k);
        continue;
      end
      record = u_rpt.record_queue[index[k]];
      flags[k] = record[123:120];
      gap_first[k] = int'(record[63:52]);
      gap_count[k] = int'(record[51:40]);
      $display("%0t tb_top: SLOT record %h of slot %0d, flags %0d, gap first %0d count %0d, %0.1f us after the last frame ended",
               $realtime, record, number + k, flags[k], gap_first[k], gap_count[k],
               (u_rpt.record_time[index[k]] - last_end_ns) / 1000.0);
    end
    if (index[3] < 0) begin
      fail($sformatf("no SLOT record of slot %0d %0.1f us after the last frame ended (limit %0.1f us)",
                     number + 3, ($realtime - last_end_ns) / 1000.0, (limit_ns - last_end_ns) / 1000.0));
      stop_on_failure();
    end

    // B damaged, B+1 damaged or missed
    if (index[0] < 0 || flags[0] != 4'h1)
      fail($sformatf("slot %0d %s: a lane FIFO overflow aborts the lane's frame, and the slot is stored and reported damaged",
                     number, slot_outcome(index[0], flags[0])));
    missed = index[1] < 0 ? 1 : 0;
    whole_next = overflow_whole[0][1] && overflow_whole[1][1] && overflow_whole[2][1] && overflow_whole[3][1];
    if (whole_next && (missed || flags[1] != 4'h0))
      fail($sformatf("slot %0d %s although every lane wrote its frame whole: only the slot that a lane missed is damaged",
                     number + 1, slot_outcome(index[1], flags[1])));
    if (!whole_next && !missed && flags[1] != 4'h1)
      fail($sformatf("slot %0d reported with flags %0d although some lane ignored its SOF or aborted it: that slot is damaged",
                     number + 1, flags[1]));

    // B+2 and B+3 clean
    if (index[2] < 0)
      fail($sformatf("slot %0d, sent whole on every lane, has no SLOT record (slot %0d has flags %0d, gap first %0d, count %0d): %s",
                     number + 2, number + 3, flags[3], gap_first[3], gap_count[3],
                     "a lane that sent no frame in one slot joins the next one and only the slot that it missed is damaged"));
    else if (flags[2][0] || flags[2] != (missed ? 4'h4 : 4'h0) || (missed && (gap_first[2] != number + 1 || gap_count[2] != 1)))
      fail($sformatf("slot %0d, sent whole on every lane, reported with flags %0d (gap first %0d, count %0d) after slot %0d was %s: %s",
                     number + 2, flags[2], gap_first[2], gap_count[2], number + 1,
                     slot_outcome(index[1], flags[1]),
                     "a lane that sent no frame in one slot joins the next one and only the slot that it missed is damaged"));
    if (flags[3] != 4'h0)
      fail($sformatf("slot %0d, sent whole on every lane, reported with flags %0d: only the slot that a lane missed is damaged",
                     number + 3, flags[3]));

    // counters as the records say
    expect_reg(SLOTS_STORED, 32'hffff_ffff, 32'(4 - missed), "slots stored");
    expect_reg(SLOTS_DAMAGED, 32'hffff_ffff, 32'(1 + ((missed || whole_next) ? 0 : 1)), "damaged slots counted");
    stop_on_failure();
  endtask
