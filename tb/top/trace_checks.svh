// Trace capture checks

  // trace events
  localparam int EV_HEADER_TAKEN    = 0;
  localparam int EV_USER_WRITTEN    = 1;
  localparam int EV_SLOT_WRITTEN    = 2;
  localparam int EV_STARVED         = 3;
  localparam int EV_REPORT_FULL     = 4;
  localparam int EV_OCC_START       = 5;
  localparam int EV_BANK_FULL       = 6;
  localparam int EV_BANK_FREE       = 7;
  localparam int EV_SKIPPED         = 8;
  localparam int EV_ABORTED         = 9;
  localparam int EV_USER_ACCEPTED   = 10;
  localparam int EV_SLOT_ACCEPTED   = 11;
  localparam int EV_WEIGHT_SWITCH   = 12;
  localparam int EV_LOCKED          = 13;
  localparam int EV_OCC1_START      = 14;
  localparam int EV_REPLAYED_START  = 15;
  localparam int EV_RELEASE_ACK     = 16;
  localparam int EV_HEADER_WRITTEN  = 17;
  localparam int EV_CLOCK_LOST      = 18;
  localparam int EV_CORE_RESET      = 19;
  localparam int EV_SOF             = 20;
  localparam int EV_EOF             = 21;
  localparam int EV_RECORD_TAKEN    = 22;
  localparam int EV_RELEASE_REQUEST = 23;

  // Starvation, a full report FIFO, the first lock and the weight switch depend
  // on timing that the scenario does not fix, so the event run leaves them out.
  localparam logic [23:0] EVENTS_RECORDED = 24'hff_cfe7;
  localparam logic [23:0] RECORDS_ACCEPTED = 24'(1 << EV_USER_ACCEPTED) | 24'(1 << EV_SLOT_ACCEPTED);
  localparam int TRIGGER_POST = 10;

  // record types of the model, 1 USER and 2 SLOT, in the order sent
  int model_types [$];

  task automatic load_model_types();
    int    handle;
    string line;
    model_types.delete();
    handle = $fopen({model_dir, "/reports.hex"}, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_top: cannot open %s/reports.hex", model_dir);
    while ($fgets(line, handle) != 0) begin
      if (line[0] == "1")
        model_types.push_back(1);
      else if (line[0] == "2")
        model_types.push_back(2);
    end
    $fclose(handle);
  endtask

  function automatic int model_type_count(input int kind);
    int count;
    count = 0;
    for (int i = 0; i < model_types.size(); i++)
      if (model_types[i] == kind)
        count++;
    return count;
  endfunction

  // clk_core cycle of the first and last word of every record at the core's report port
  longint core_cycle = 0;
  longint record_first_cycle [$];
  longint record_last_cycle [$];
  int     record_words = 0;

  always @(posedge `PROBE_CLK) begin
    core_cycle++;
    if (`CORE.rf_valid && `CORE.rf_ready) begin
      if (`CORE.rf_data[32]) begin
        record_first_cycle.push_back(core_cycle);
        record_words = 0;
      end
      record_words++;
      if (record_words == 4)
        record_last_cycle.push_back(core_cycle);
    end
  end

  // trace memory as read back
  logic [31:0] trace_entries [8192];
  int          trace_count = 0;

  function automatic int entry_count(input int event_bit);
    int count;
    count = 0;
    for (int i = 0; i < trace_count; i++)
      if (trace_entries[i][event_bit])
        count++;
    return count;
  endfunction

  // index of the n-th entry (from 0) that holds the event, -1 when there is none
  function automatic int entry_of(input int event_bit, input int n);
    int seen;
    seen = 0;
    for (int i = 0; i < trace_count; i++)
      if (trace_entries[i][event_bit]) begin
        if (seen == n)
          return i;
        seen++;
      end
    return -1;
  endfunction

  task automatic expect_trace_register(input logic [15:0] address, input logic [31:0] expected,
                                       input string what);
    expect_reg(address, 32'hffff_ffff, expected, what);
  endtask

  // Reset values, and the field widths through writes of all ones.
  task automatic trace_registers();
    $display("%0t tb_top: trace registers after reset", $realtime);
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after reset");
    expect_trace_register(TRACE_STATUS, 32'h0, "TRACE_STATUS after reset");
    expect_trace_register(TRACE_RECORD, 32'h0, "TRACE_RECORD after reset");
    expect_trace_register(TRACE_TRIGGER, 32'h0, "TRACE_TRIGGER after reset");
    expect_trace_register(TRACE_POST, 32'h0, "TRACE_POST after reset");
    expect_trace_register(TRACE_START, 32'h0, "TRACE_START after reset");
    expect_trace_register(TRACE_TRIGGER_INDEX, 32'h0, "TRACE_TRIGGER_INDEX after reset");
    expect_trace_register(TRACE_PAGE, 32'h0, "TRACE_PAGE after reset");

    write_reg(TRACE_RECORD, 32'hffff_ffff);
    write_reg(TRACE_TRIGGER, 32'hffff_ffff);
    write_reg(TRACE_POST, 32'hffff_ffff);
    write_reg(TRACE_PAGE, 32'hffff_ffff);
    write_reg(TRACE_STATUS, 32'hffff_ffff);
    write_reg(TRACE_START, 32'hffff_ffff);
    write_reg(TRACE_TRIGGER_INDEX, 32'hffff_ffff);
    expect_trace_register(TRACE_RECORD, 32'h00ff_ffff, "TRACE_RECORD width");
    expect_trace_register(TRACE_TRIGGER, 32'h00ff_ffff, "TRACE_TRIGGER width");
    expect_trace_register(TRACE_POST, 32'h0000_1fff, "TRACE_POST width");
    expect_trace_register(TRACE_PAGE, 32'h0000_0001, "TRACE_PAGE width");
    expect_trace_register(TRACE_STATUS, 32'h0, "TRACE_STATUS ignores writes");
    expect_trace_register(TRACE_START, 32'h0, "TRACE_START ignores writes");
    expect_trace_register(TRACE_TRIGGER_INDEX, 32'h0, "TRACE_TRIGGER_INDEX ignores writes");
    write_reg(TRACE_PAGE, 32'h0);
  endtask

  // Every read of the trace memory returns 0xDEADDEAD with error bit 4 while
  // capture runs, and words of the same command outside the memory read normally.
  localparam logic [7:0] TRACE_BUSY_ERROR = 8'h10;

  task automatic expect_trace_busy(input string when);
    logic [7:0]  errors;
    logic [31:0] value;
    int          wrong;

    u_usb.reg_read(TRACE_DATA, value, errors);
    if (has_plant("busy_status"))
      errors = 8'h00;
    if (errors != TRACE_BUSY_ERROR || value != 32'hdeaddead)
      fail($sformatf("trace read at %h while capture runs (%s): errors %h value %h", TRACE_DATA,
                     when, errors, value));
    u_usb.reg_read(16'hfffc, value, errors);
    if (errors != TRACE_BUSY_ERROR || value != 32'hdeaddead)
      fail($sformatf("trace read at fffc while capture runs (%s): errors %h value %h", when,
                     errors, value));
    u_usb.host_read(TRACE_DATA + 16'h0100, 16, errors);
    wrong = 0;
    for (int i = 0; i < 16; i++)
      if (u_usb.rdata[i] != 32'hdeaddead)
        wrong++;
    if (errors != TRACE_BUSY_ERROR || wrong != 0)
      fail($sformatf("burst trace read while capture runs (%s): errors %h, %0d of 16 words not deaddead",
                     when, errors, wrong));

    // The unused control words just below the memory read 0 in the same command.
    u_usb.host_read(16'hbff8, 4, errors);
    if (errors != TRACE_BUSY_ERROR || u_usb.rdata[0] != 32'd0 || u_usb.rdata[1] != 32'd0 ||
        u_usb.rdata[2] != 32'hdeaddead || u_usb.rdata[3] != 32'hdeaddead)
      fail($sformatf("read of bff8 to c004 while capture runs (%s): errors %h, words %h %h %h %h", when,
                     errors, u_usb.rdata[0], u_usb.rdata[1], u_usb.rdata[2], u_usb.rdata[3]));
    else
      $display("%0t tb_top: trace reads return deaddead with error bit 4 while capture runs (%s)", $realtime,
               when);
  endtask

  task automatic trace_arm(input logic [23:0] record, input logic [23:0] trigger, input int post);
    write_reg(TRACE_RECORD, {8'd0, record});
    write_reg(TRACE_TRIGGER, {8'd0, trigger});
    write_reg(TRACE_POST, 32'(post));
    write_reg(TRACE_CTRL, 32'h1);
    $display("%0t tb_top: trace armed, record %h, trigger %h, post %0d", $realtime, record,
             trigger, post);
    expect_trace_register(TRACE_CTRL, 32'h1, "TRACE_CTRL while capture runs");
  endtask

  // Read entries 0 to count-1 through both pages as needed.
  task automatic read_trace(input int count);
    logic [7:0] errors;
    int         chunk;
    int         page;

    trace_count = 0;
    page = -1;
    for (int index = 0; index < count; index += chunk) begin
      chunk = (count - index > 256) ? 256 : count - index;
      if (index / 4096 != page) begin
        page = index / 4096;
        write_reg(TRACE_PAGE, 32'(page));
      end
      u_usb.host_read(TRACE_DATA + 16'(4 * (index % 4096)), chunk, errors);
      if (errors != 8'h00)
        fail($sformatf("trace read of entries %0d to %0d: errors %h", index, index + chunk - 1, errors));
      for (int i = 0; i < chunk; i++)
      begin
        trace_entries[trace_count] = u_usb.rdata[i];
        trace_count++;
      end
    end
    $display("%0t tb_top: %0d trace entries read", $realtime, trace_count);
    save_trace();
  endtask

  // Keep the last readout next to the reports for inspection.
  task automatic save_trace();
    int handle;
    handle = $fopen({out_dir, "/trace.hex"}, "w");
    if (handle == 0) begin
      fail($sformatf("cannot write %s/trace.hex", out_dir));
      return;
    end
    $fdisplay(handle, "# index delta events");
    for (int i = 0; i < trace_count; i++)
      $fdisplay(handle, "%04d %02h %06h", i, trace_entries[i][31:24], trace_entries[i][23:0]);
    $fclose(handle);
  endtask

  // Rebuild entry times from the 8-bit deltas and compare the entries of
  // accepted records with the report port. Which word of a record counts as
  // its acceptance is open, so the deltas must match either the first words
  // or the last words throughout.
  int accepted [8192];

  task automatic check_record_times(input int first_entry);
    int     accepted_count;
    longint span;
    bit     saturated;
    int     exact;
    int     first_wrong;
    int     last_wrong;
    longint first_gap;
    longint last_gap;

    accepted_count = 0;
    for (int i = first_entry; i < trace_count; i++)
      if ((trace_entries[i][23:0] & RECORDS_ACCEPTED) != 0) begin
        accepted[accepted_count] = i;
        accepted_count++;
      end
    if (record_first_cycle.size() < accepted_count || record_last_cycle.size() < accepted_count) begin
      fail($sformatf("%0d accepted records in the trace, %0d seen at the report port",
                     accepted_count, record_last_cycle.size()));
      return;
    end
    exact = 0;
    first_wrong = 0;
    last_wrong = 0;
    for (int k = 1; k < accepted_count; k++) begin
      span = 0;
      saturated = 1'b0;
      for (int i = accepted[k-1] + 1; i <= accepted[k]; i++) begin
        span += trace_entries[i][31:24];
        if (trace_entries[i][31:24] == 8'd255)
          saturated = 1'b1;
      end
      first_gap = record_first_cycle[k] - record_first_cycle[k-1];
      last_gap = record_last_cycle[k] - record_last_cycle[k-1];
      if (saturated) begin
        if (first_gap < span) first_wrong++;
        if (last_gap < span) last_wrong++;
      end else begin
        exact++;
        if (first_gap != span) first_wrong++;
        if (last_gap != span) last_wrong++;
      end
    end
    $display("tb_top: %0d record gaps timed exactly, %0d through a saturated delta; mismatches %0d (first words) %0d (last words)",
             exact, accepted_count - 1 - exact, first_wrong, last_wrong);
    if (exact == 0)
      fail("no record gap short enough to time exactly");
    if (first_wrong != 0 && last_wrong != 0)
      fail("trace timestamps differ from the report port");
  endtask

  // every entry after the first is at least one cycle after the one before
  task automatic check_deltas();
    int wrong;
    wrong = 0;
    for (int i = 1; i < trace_count; i++)
      if (trace_entries[i][31:24] == 8'd0) begin
        if (wrong < 5)
          $display("tb_top: entry %0d %h has a zero delta", i, trace_entries[i]);
        wrong++;
      end
    if (wrong != 0)
      fail($sformatf("%0d trace entries with a zero delta", wrong));
  endtask

  task automatic expect_event_count(input int event_bit, input int expected, input string what);
    int count;
    count = entry_count(event_bit);
    if (count != expected)
      fail($sformatf("trace event %0d (%s): %0d entries, expected %0d", event_bit, what, count, expected));
  endtask

  // The k-th entry of one event must come after the k-th entry of another.
  task automatic expect_event_order(input int earlier_bit, input int later_bit, input int count,
                                    input bit same_entry_allowed, input string what);
    int earlier;
    int later;
    for (int k = 0; k < count; k++) begin
      earlier = entry_of(earlier_bit, k);
      later = entry_of(later_bit, k);
      if (earlier < 0 || later < 0 || later < earlier || (later == earlier && !same_entry_allowed)) begin
        fail($sformatf("trace order %s: occurrence %0d of event %0d at entry %0d, of event %0d at entry %0d",
                       what, k, earlier_bit, earlier, later_bit, later));
        return;
      end
    end
  endtask

  // The events of one kind of record, in entry order, must follow the model's records.
  task automatic expect_record_sequence(input int user_bit, input int slot_bit, input string what);
    int n;
    int kind;
    n = 0;
    for (int i = 0; i < trace_count; i++) begin
      if (!trace_entries[i][user_bit] && !trace_entries[i][slot_bit])
        continue;
      kind = trace_entries[i][slot_bit] ? 2 : 1;
      if (trace_entries[i][user_bit] && trace_entries[i][slot_bit]) begin
        fail($sformatf("entry %0d %h holds a USER and a SLOT record (%s)", i, trace_entries[i], what));
        return;
      end
      if (n >= model_types.size() || model_types[n] != kind) begin
        fail($sformatf("%s: record %0d is type %0d in the trace (entry %0d), %0d in the model", what, n,
                       kind, i, (n < model_types.size()) ? model_types[n] : 0));
        return;
      end
      n++;
    end
    if (n != model_types.size())
      fail($sformatf("%s: %0d records in the trace, %0d in the model", what, n, model_types.size()));
  endtask

  // Capture of the whole run: arm before the first SOF, trigger on the first
  // SLOT record written, stop by hand after the ring has drained.
  task automatic trace_events_check();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] releases;
    int          entries;
    int          trigger_index;
    int          slots;
    int          users;
    int          wrong;

    expect_reg(TRACE_STATUS, 32'h0007_0000, 32'h0003_0000, "capture running and triggered after the run");
    expect_trace_register(TRACE_CTRL, 32'h1, "TRACE_CTRL while capture runs");
    expect_trace_busy("triggered, post-trigger entries outstanding");
    write_reg(TRACE_CTRL, 32'h4);
    $display("%0t tb_top: trace stopped", $realtime);
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after stop");
    read_reg(TRACE_STATUS, status);
    if (status[18:16] != 3'b010)
      fail($sformatf("TRACE_STATUS after stop %h: running %b triggered %b wrapped %b, expected 0 1 0",
                     status, status[16], status[17], status[18]));
    entries = status[12:0];
    expect_trace_register(TRACE_START, 32'h0, "TRACE_START without a wrap");
    read_reg(TRACE_TRIGGER_INDEX, value);
    trigger_index = value[12:0];
    read_trace(entries);

    // events recorded and nothing else
    wrong = 0;
    for (int i = 0; i < trace_count; i++)
      if (trace_entries[i][23:0] == 24'd0 || (trace_entries[i][23:0] & ~EVENTS_RECORDED) != 24'd0) begin
        if (wrong < 5)
          $display("tb_top: entry %0d %h is empty or holds an event not recorded", i, trace_entries[i]);
        wrong++;
      end
    if (wrong != 0)
      fail($sformatf("%0d trace entries empty or with events outside TRACE_RECORD", wrong));
    if (trigger_index != entry_of(EV_SLOT_WRITTEN, 0))
      fail($sformatf("TRACE_TRIGGER_INDEX %0d, first SLOT record written at entry %0d", trigger_index,
                     entry_of(EV_SLOT_WRITTEN, 0)));

    // counts from the scenario
    slots = model_type_count(2);
    users = model_type_count(1);
    read_reg(RELEASES_SENT, releases);
    if (releases != 32'(slots))
      fail($sformatf("RELEASES_SENT %0d, expected one release per SLOT record (%0d)", releases, slots));
    $display("tb_top: trace of %0d slots, %0d USER records, %0d entries, trigger at entry %0d", slots,
             users, entries, trigger_index);
    expect_event_count(EV_HEADER_TAKEN, 2 * slots, "header words taken, two per slot");
    expect_event_count(EV_USER_WRITTEN, users, "USER records written");
    expect_event_count(EV_SLOT_WRITTEN, slots, "SLOT records written");
    expect_event_count(EV_OCC_START, 2 * slots, "occasion starts");
    expect_event_count(EV_BANK_FULL, 2 * slots, "banks full");
    expect_event_count(EV_BANK_FREE, 2 * slots, "banks free");
    expect_event_count(EV_SKIPPED, 0, "slots skipped");
    expect_event_count(EV_ABORTED, 0, "slots aborted");
    expect_event_count(EV_USER_ACCEPTED, users, "USER records accepted");
    expect_event_count(EV_SLOT_ACCEPTED, slots, "SLOT records accepted");
    expect_event_count(EV_OCC1_START, slots, "occasion 1 starts");
    expect_event_count(EV_REPLAYED_START, 0, "replayed occasion starts");
    expect_event_count(EV_RELEASE_ACK, slots, "releases acknowledged");
    expect_event_count(EV_HEADER_WRITTEN, stored_slots, "slot headers written");
    expect_event_count(EV_CLOCK_LOST, 0, "radio clock lost");
    expect_event_count(EV_CORE_RESET, 0, "clk_core reset seen");
    expect_event_count(EV_SOF, scenario_slots, "SOF from lane 0");
    expect_event_count(EV_EOF, scenario_slots, "EOF from lane 0");
    expect_event_count(EV_RECORD_TAKEN, users + slots, "records taken by the report link");
    expect_event_count(EV_RELEASE_REQUEST, slots, "release requests");

    // order
    for (int k = 0; k < 2 * slots; k++)
      if (entry_of(EV_OCC_START, k) >= 0 &&
          trace_entries[entry_of(EV_OCC_START, k)][EV_OCC1_START] != 1'(k % 2)) begin
        fail($sformatf("occasion start %0d at entry %0d: occasion 1 flag %b", k, entry_of(EV_OCC_START, k),
                       trace_entries[entry_of(EV_OCC_START, k)][EV_OCC1_START]));
        break;
      end
    expect_record_sequence(EV_USER_WRITTEN, EV_SLOT_WRITTEN, "records written");
    expect_record_sequence(EV_USER_ACCEPTED, EV_SLOT_ACCEPTED, "records accepted");
    expect_event_order(EV_SOF, EV_EOF, scenario_slots, 1'b0, "SOF before EOF");
    expect_event_order(EV_EOF, EV_HEADER_WRITTEN, stored_slots, 1'b1, "EOF before the slot's header");
    for (int k = 1; k < scenario_slots; k++)
      if (entry_of(EV_SOF, k) < entry_of(EV_EOF, k - 1)) begin
        fail($sformatf("SOF %0d at entry %0d before EOF %0d", k, entry_of(EV_SOF, k), k - 1));
        break;
      end
    for (int k = 0; k < slots; k++)
      if (entry_of(EV_HEADER_TAKEN, 2 * k + 1) < 0 ||
          entry_of(EV_OCC_START, 2 * k) <= entry_of(EV_HEADER_TAKEN, 2 * k + 1)) begin
        fail($sformatf("slot %0d: second header word at entry %0d, occasion 0 start at entry %0d", k,
                       entry_of(EV_HEADER_TAKEN, 2 * k + 1), entry_of(EV_OCC_START, 2 * k)));
        break;
      end
    expect_event_order(EV_OCC_START, EV_BANK_FULL, 2 * slots, 1'b0, "occasion start before bank full");
    expect_event_order(EV_BANK_FULL, EV_BANK_FREE, 2 * slots, 1'b0, "bank full before bank free");
    expect_event_order(EV_SLOT_WRITTEN, EV_SLOT_ACCEPTED, slots, 1'b1, "SLOT record written before accepted");
    expect_event_order(EV_SLOT_ACCEPTED, EV_RELEASE_REQUEST, slots, 1'b0, "SLOT record before its release");
    expect_event_order(EV_SLOT_ACCEPTED, EV_RELEASE_ACK, slots, 1'b0, "SLOT record before the acknowledge");
    for (int k = 0; k < users + slots; k++) begin
      int written;
      written = (model_types[k] == 2) ? entry_of(EV_SLOT_WRITTEN, model_type_before(k, 2))
                                      : entry_of(EV_USER_WRITTEN, model_type_before(k, 1));
      if (entry_of(EV_RECORD_TAKEN, k) <= written) begin
        fail($sformatf("record %0d taken by the link at entry %0d, written at entry %0d", k,
                       entry_of(EV_RECORD_TAKEN, k), written));
        break;
      end
    end

    // timestamps
    check_deltas();
    check_record_times(0);
    $display("%0t tb_top: trace of the whole run checked", $realtime);
  endtask

  // records of one type before record k
  function automatic int model_type_before(input int k, input int kind);
    int count;
    count = 0;
    for (int i = 0; i < k; i++)
      if (model_types[i] == kind)
        count++;
    return count;
  endfunction

  // Capture of the accepted records, triggered by the first SLOT record, which
  // must stop TRIGGER_POST entries after the trigger entry.
  task automatic trace_trigger_capture();
    logic [31:0] status;
    int          users_before;
    int          expected;
    int          wrong;

    users_before = 0;
    while (users_before < model_types.size() && model_types[users_before] == 1)
      users_before++;
    expected = users_before + 1 + TRIGGER_POST;
    poll_reg(TRACE_STATUS, 32'h0001_0000, 32'h0, 5000.0, "capture end after the trigger");
    read_reg(TRACE_STATUS, status);
    $display("%0t tb_top: capture ended, TRACE_STATUS %h", $realtime, status);
    if (status != {13'd0, 3'b010, 3'd0, 13'(expected)})
      fail($sformatf("TRACE_STATUS %h after the capture, expected %h (triggered, next index %0d)", status,
                     {13'd0, 3'b010, 3'd0, 13'(expected)}, expected));
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after the capture");
    expect_trace_register(TRACE_TRIGGER_INDEX, 32'(users_before), "TRACE_TRIGGER_INDEX");
    expect_trace_register(TRACE_START, 32'h0, "TRACE_START without a wrap");

    // The capture has stopped, so the memory reads while records still flow.
    read_trace(expected);
    wrong = 0;
    for (int i = 0; i < expected; i++)
      if (trace_entries[i][23:0] != ((model_types[i] == 2) ? 24'(1 << EV_SLOT_ACCEPTED)
                                                           : 24'(1 << EV_USER_ACCEPTED))) begin
        if (wrong < 5)
          $display("tb_top: entry %0d %h, model record %0d is type %0d", i, trace_entries[i], i,
                   model_types[i]);
        wrong++;
      end
    if (wrong != 0)
      fail($sformatf("%0d of %0d trace entries differ from the accepted records", wrong, expected));
    check_deltas();
    check_record_times(0);
  endtask

  // After the run: the capture stays stopped, then trigger now, stop, and a
  // stop before any trigger, all with the chip idle.
  task automatic trace_trigger_end();
    logic [31:0] status;
    int          users_before;

    users_before = 0;
    while (users_before < model_types.size() && model_types[users_before] == 1)
      users_before++;
    expect_reg(TRACE_STATUS, 32'h0001_1fff, 32'(users_before + 1 + TRIGGER_POST),
               "TRACE_STATUS unchanged after the capture ended");

    trace_arm(24'hff_ffff, 24'd0, 5);
    expect_trace_register(TRACE_STATUS, 32'h0001_0000, "idle capture running, nothing written");
    write_reg(TRACE_CTRL, 32'h2);
    expect_trace_register(TRACE_STATUS, 32'h0003_0001, "trigger now writes the trigger entry");
    expect_trace_register(TRACE_TRIGGER_INDEX, 32'h0, "trigger now at entry 0");
    expect_trace_register(TRACE_CTRL, 32'h1, "capture runs after trigger now");
    expect_trace_busy("after trigger now");
    write_reg(TRACE_CTRL, 32'h4);
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after stop");
    expect_trace_register(TRACE_STATUS, 32'h0002_0001, "stopped after the trigger entry");
    read_trace(1);
    if (trace_entries[0][23:0] != 24'd0)
      fail($sformatf("trigger entry of an idle chip %h holds events", trace_entries[0]));

    trace_arm(24'hff_ffff, 24'd0, 5);
    write_reg(TRACE_CTRL, 32'h4);
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after a stop before the trigger");
    expect_trace_register(TRACE_STATUS, 32'h0, "stopped before the trigger, nothing written");
    $display("%0t tb_top: trigger now and stop checked", $realtime);

    trace_commit_same_set();
  endtask

  // With the loader holding antenna 0 of occasion 0, a commit takes effect at
  // once. It keeps the set index here, and event 12 must still fire. The event
  // is left out of TRACE_RECORD, so only the trigger entry can hold it.
  task automatic trace_commit_same_set();
    logic [31:0] active;
    logic [23:0] trigger;
    trigger = 24'(1 << EV_WEIGHT_SWITCH);
    read_reg(WEIGHT_STATUS, active);
    trace_arm(~trigger, trigger, 0);
    write_reg(WEIGHT_CTRL, {20'd0, active[3:0], 8'h01});
    $display("%0t tb_top: weight set %0d committed again on the idle chip", $realtime, active[3:0]);
    expect_reg(WEIGHT_CTRL, 32'h1, 32'h0, "commit taken at once on the idle chip");
    expect_reg(WEIGHT_STATUS, 32'hf, 32'(active[3:0]), "set index kept by the commit");
    expect_trace_register(TRACE_STATUS, 32'h0002_0001, "commit wrote the trigger entry and ended the capture");
    expect_trace_register(TRACE_TRIGGER_INDEX, 32'h0, "trigger entry of the commit at entry 0");
    read_trace(1);
    if (has_plant("commit_entry"))
      trace_entries[0][EV_WEIGHT_SWITCH] = 1'b0;
    if (trace_entries[0][23:0] != trigger)
      fail($sformatf("trigger entry of the commit %h, expected only the weight switch %h", trace_entries[0],
                     trigger));
    else
      $display("%0t tb_top: commit with the same set index traced as event 12 in the trigger entry", $realtime);
  endtask


  // events recorded by the switch run and the starved run
  localparam logic [23:0] SWITCH_RECORDED = 24'hff_7c35;
  localparam logic [23:0] STARVED_RECORDED = 24'h00_62ed;

  // first entry from `first` on that holds the event, -1 when there is none
  function automatic int entry_after(input int event_bit, input int first);
    for (int i = first; i < trace_count; i++)
      if (trace_entries[i][event_bit])
        return i;
    return -1;
  endfunction

  // n-th occasion 0 start (bit 5 without bit 14)
  function automatic int occasion0_entry(input int n);
    int seen;
    seen = 0;
    for (int i = 0; i < trace_count; i++)
      if (trace_entries[i][EV_OCC_START] && !trace_entries[i][EV_OCC1_START]) begin
        if (seen == n)
          return i;
        seen++;
      end
    return -1;
  endfunction

  // Stop a capture that is still running and read what it holds.
  task automatic trace_stop_and_read(input string what);
    logic [31:0] status;
    write_reg(TRACE_CTRL, 32'h4);
    read_reg(TRACE_STATUS, status);
    $display("%0t tb_top: trace stopped (%s), TRACE_STATUS %h", $realtime, what, status);
    if (status[18:16] != 3'b010)
      fail($sformatf("TRACE_STATUS after stop %h: running %b triggered %b wrapped %b, expected 0 1 0",
                     status, status[16], status[17], status[18]));
    expect_trace_register(TRACE_START, 32'h0, "TRACE_START without a wrap");
    read_trace(status[12:0]);
  endtask

  // Entries hold nothing outside the recorded events, and none is empty.
  task automatic expect_recorded_only(input logic [23:0] recorded, input int skip_entry);
    int wrong;
    wrong = 0;
    for (int i = 0; i < trace_count; i++)
      if (i != skip_entry &&
          (trace_entries[i][23:0] == 24'd0 || (trace_entries[i][23:0] & ~recorded) != 24'd0)) begin
        if (wrong < 5)
          $display("tb_top: entry %0d %h is empty or holds an event not recorded", i, trace_entries[i]);
        wrong++;
      end
    if (wrong != 0)
      fail($sformatf("%0d trace entries empty or with events outside TRACE_RECORD", wrong));
  endtask

  // Source events of clk_sdram and clk_rpt as they enter the trace senders
  bit     source_capture = 1'b0;
  longint sdram_cycle = 0;
  longint rpt_cycle = 0;
  longint sdram_event_cycle [$];
  logic [5:0] sdram_event_bits [$];
  longint rpt_event_cycle [$];
  logic [1:0] rpt_event_bits [$];

`ifndef NETLIST_SIM
  always @(posedge u_dut.clk_sdram) begin
    sdram_cycle++;
    if (source_capture && u_dut.rst_sdram_n && u_dut.sdram_events != 6'd0) begin
      sdram_event_cycle.push_back(sdram_cycle);
      sdram_event_bits.push_back(u_dut.sdram_events);
    end
  end
`endif // NETLIST_SIM

`ifndef NETLIST_SIM
  always @(posedge u_dut.clk_rpt) begin
    rpt_cycle++;
    if (source_capture && u_dut.rst_rpt_n && u_dut.rpt_events != 2'd0) begin
      rpt_event_cycle.push_back(rpt_cycle);
      rpt_event_bits.push_back(u_dut.rpt_events);
    end
  end
`endif // NETLIST_SIM

  // The trace entries that carry one source domain's events must be the source
  // events cut into runs of consecutive source cycles, each run within 17 source
  // cycles (one 16-cycle hold-off and the sender's register), and no two such
  // entries may be closer than 5 clk_core cycles (16 source cycles are 5.3 or
  // more clk_core cycles). Found by a search over every cut, since a run may
  // hold the same event twice.
  // Static, like the other routines here that hold or take a queue: Icarus 13
  // crashes on a queue in an automatic task and passes no queue argument, so
  // the runs that use them stop at once under Icarus.
  task check_merge(input string domain, input int low, input int width,
                   input longint source_cycle [$], input logic [23:0] source_bits [$]);
    int          entry_index [$];
    logic [23:0] entry_bits [$];
    bit          reach [];
    int          n;
    int          m;
    int          close_pairs;
    int          gap;
    logic [23:0] mask;
    logic [23:0] run;

`ifdef __ICARUS__
    $fatal(1, "FAIL tb_top: the trace merge check passes queues, which Icarus 13 does not; run it in Verilator");
`endif
    entry_index.delete();
    entry_bits.delete();
    mask = 24'(((1 << width) - 1) << low);
    for (int i = 0; i < trace_count; i++)
      if ((trace_entries[i][23:0] & mask) != 24'd0) begin
        entry_index.push_back(i);
        entry_bits.push_back(trace_entries[i][23:0] & mask);
      end
    n = source_cycle.size();
    m = entry_bits.size();
    if (has_plant("merge_lost") && m > 0) begin
      entry_bits.delete(m - 1);
      m--;
    end

    // rate
    close_pairs = 0;
    for (int k = 1; k < m; k++) begin
      gap = 0;
      for (int i = entry_index[k-1] + 1; i <= entry_index[k]; i++)
        gap += trace_entries[i][31:24];
      if (has_plant("merge_rate") && k == 1)
        gap = 4;
      if (gap < 5) begin
        if (close_pairs < 5)
          $display("tb_top: %s entries %0d and %0d are %0d clk_core cycles apart", domain,
                   entry_index[k-1], entry_index[k], gap);
        close_pairs++;
      end
    end
    if (close_pairs != 0)
      fail($sformatf("%0d pairs of %s trace entries closer than 16 source cycles", close_pairs, domain));

    // cuts of the source events into the entries
    reach = new[(n + 1) * (m + 1)];
    reach[0] = 1'b1;
    for (int i = 0; i < n; i++)
      for (int j = 0; j < m; j++) begin
        if (!reach[i * (m + 1) + j])
          continue;
        run = 24'd0;
        for (int k = i; k < n; k++) begin
          if ((source_bits[k] & ~entry_bits[j]) != 24'd0 || source_cycle[k] - source_cycle[i] > 17)
            break;
          run |= source_bits[k];
          if (run == entry_bits[j])
            reach[(k + 1) * (m + 1) + j + 1] = 1'b1;
        end
      end
    $display("tb_top: %s events in %0d source cycles, %0d trace entries, %0d source cycles merged",
             domain, n, m, n - m);
    if (n == 0)
      fail($sformatf("no %s event seen at the source", domain));
    else if (!reach[n * (m + 1) + m])
      fail($sformatf("%s trace entries are not the source events in order, merged within 16 cycles",
                     domain));
  endtask

  task automatic trace_switch_setup();
    load_model_types();
    write_reg(RPT_CTRL, 32'h0);
    $display("%0t tb_top: report link disabled", $realtime);
    trace_arm(SWITCH_RECORDED, 24'(1 << EV_LOCKED), 8191);
    source_capture = 1'b1;
  endtask

  // Hold the report link off until the report FIFO has refused records for 20 us.
  task automatic trace_switch_traffic();
    int refused;
    refused = 0;
    for (int cycles = 0; cycles < 250000 && refused < 1000; cycles++) begin
      @(posedge `PROBE_CLK);
      refused = (`CORE.rf_valid && !`CORE.rf_ready) ? refused + 1 : 0;
    end
    if (refused < 1000)
      fail("the report FIFO never refused a record with the link off");
    $display("%0t tb_top: report FIFO full, %0d records accepted, report link enabled", $realtime,
             record_first_cycle.size());
    write_reg(RPT_CTRL, 32'h1);
  endtask

  task trace_switch_check();
    logic [31:0] value;
    int          first_full;
    int          first_taken;
    int          accepted_before;
    int          previous;
    int          wrong;
    int          lock;
    int          switch1;
    int          commit_after;
    int          start_before;

    expect_trace_register(TRACE_CTRL, 32'h1, "TRACE_CTRL while capture runs");
    trace_stop_and_read("switch run");
    source_capture = 1'b0;
    if (has_plant("switch_lost"))
      for (int i = 0; i < trace_count; i++)
        trace_entries[i][EV_WEIGHT_SWITCH] = 1'b0;
    if (has_plant("lock_twice"))
      trace_entries[trace_count - 1][EV_LOCKED] = 1'b1;
    if (has_plant("full_accept")) begin
      first_taken = entry_of(EV_RECORD_TAKEN, 0);
      if (first_taken >= 0)
        trace_entries[first_taken][EV_RECORD_TAKEN] = 1'b0;
    end
    expect_recorded_only(SWITCH_RECORDED, -1);
    check_deltas();

    // first lock, the trigger
    lock = entry_of(EV_LOCKED, 0);
    read_reg(TRACE_TRIGGER_INDEX, value);
    expect_event_count(EV_LOCKED, 1, "core locked onto the replay stream once");
    if (value[12:0] != 13'(lock))
      fail($sformatf("TRACE_TRIGGER_INDEX %0d, lock at entry %0d", value[12:0], lock));
    if (lock < entry_of(EV_HEADER_TAKEN, 0) || lock > entry_of(EV_OCC_START, 0))
      fail($sformatf("lock at entry %0d, first header word at %0d, first occasion start at %0d", lock,
                     entry_of(EV_HEADER_TAKEN, 0), entry_of(EV_OCC_START, 0)));

    // Two commits: the script's set 0 before the stream, and set 6 during occasion 1
    // of slot 2, which must switch before occasion 0 of slot 3.
    expect_event_count(EV_WEIGHT_SWITCH, 2, "active weight set switched");
    switch1 = entry_of(EV_WEIGHT_SWITCH, 1);
    if (entry_of(EV_WEIGHT_SWITCH, 0) > entry_of(EV_OCC_START, 0))
      fail($sformatf("first weight switch at entry %0d, after the first occasion start at %0d",
                     entry_of(EV_WEIGHT_SWITCH, 0), entry_of(EV_OCC_START, 0)));
    commit_after = entry_of(EV_OCC1_START, 2);
    start_before = occasion0_entry(3);
    if (switch1 < 0 || switch1 <= commit_after || (start_before >= 0 && switch1 >= start_before))
      fail($sformatf("second weight switch at entry %0d, expected after occasion 1 of slot 2 (%0d) and before occasion 0 of slot 3 (%0d)",
                     switch1, commit_after, start_before));
    expect_reg(WEIGHT_STATUS, 32'hf, 32'h6, "active weight set after the run");

    // report FIFO full with the link off
    first_full = entry_of(EV_REPORT_FULL, 0);
    first_taken = entry_of(EV_RECORD_TAKEN, 0);
    if (first_full < 0 || first_taken < first_full) begin
      fail($sformatf("report FIFO full at entry %0d, first record taken at entry %0d", first_full,
                     first_taken));
    end else begin
      accepted_before = 0;
      for (int i = 0; i < first_full; i++)
        if ((trace_entries[i][23:0] & RECORDS_ACCEPTED) != 24'd0)
          accepted_before++;
      $display("tb_top: report FIFO full at entry %0d after %0d records accepted, link takes its first record at entry %0d",
               first_full, accepted_before, first_taken);
      wrong = 0;
      for (int i = first_full + 1; i < first_taken; i++)
        if ((trace_entries[i][23:0] & (RECORDS_ACCEPTED | 24'(1 << EV_REPORT_FULL))) != 24'd0)
          wrong++;
      if (wrong != 0)
        fail($sformatf("%0d entries with a record accepted or the FIFO full again before the link took a record",
                       wrong));
      if (accepted_before == 0)
        fail("report FIFO full before any record was accepted");
    end
    previous = first_full;
    for (int i = first_full + 1; first_full >= 0 && i < trace_count; i++)
      if (trace_entries[i][EV_REPORT_FULL]) begin
        if (entry_after(EV_RECORD_TAKEN, previous) > i || entry_after(EV_RECORD_TAKEN, previous) < 0)
          fail($sformatf("report FIFO full at entries %0d and %0d with no record taken between", previous, i));
        previous = i;
      end
    expect_record_sequence(EV_USER_ACCEPTED, EV_SLOT_ACCEPTED, "records accepted");

    // events of the other domains
    begin
      logic [23:0] bits [$];
      bits.delete();
      foreach (sdram_event_bits[k]) bits.push_back(24'(sdram_event_bits[k]) << 16);
      check_merge("clk_sdram", 16, 6, sdram_event_cycle, bits);
      bits.delete();
      foreach (rpt_event_bits[k]) bits.push_back(24'(rpt_event_bits[k]) << 22);
      check_merge("clk_rpt", 22, 2, rpt_event_cycle, bits);
    end
    $display("%0t tb_top: trace of the switch run checked", $realtime);
  endtask

  // Starve the core by resetting clk_sdram in occasion 0 of the second slot, so
  // the next header aborts that slot.
  task automatic trace_starved_setup();
    trace_arm(STARVED_RECORDED, 24'(1 << EV_ABORTED), 8191);
  endtask

  task automatic trace_starved_traffic();
    wait_occasions(3);
    $display("%0t tb_top: occasion 0 of slot 1 started, clk_sdram held in reset", $realtime);
    write_reg(RESET_CTRL, 32'h2);
    #7us;
    write_reg(RESET_CTRL, 32'h0);
    poll_reg(RESET_STATUS, 32'h2, 32'h0, 100.0, "clk_sdram out of reset");
    poll_reg(BRIDGE_STATUS, 32'h40000, 32'h40000, 500.0, "SDRAM initialised again");
    start_capture(stored_slots);
  endtask

  task trace_starved_check();
    logic [31:0] value;
    int          abort;
    int          start;
    int          starved;
    int          outside;
    int          lock;
    int          header;
    bit          in_slot;
    bit          header_seen;
    bit          open_occasions [$];

    open_occasions.delete();
    trace_stop_and_read("starved run");
    if (has_plant("starved_late")) begin
      abort = entry_of(EV_ABORTED, 0);
      for (int i = 0; i < trace_count; i++)
        trace_entries[i][EV_STARVED] = 1'b0;
      if (abort >= 0)
        trace_entries[abort + 1][EV_STARVED] = 1'b1;
      trace_entries[trace_count - 1][EV_STARVED] = 1'b1;
    end
    if (has_plant("abort_twice"))
      trace_entries[trace_count - 1][EV_ABORTED] = 1'b1;
    if (has_plant("bank_extra"))
      trace_entries[0][EV_BANK_FULL] = 1'b1;
    if (has_plant("lock_kept"))
      for (int i = 1; i < trace_count; i++)
        if (entry_of(EV_LOCKED, 0) < i)
          trace_entries[i][EV_LOCKED] = 1'b0;
    expect_recorded_only(STARVED_RECORDED, -1);
    check_deltas();

    // one abort, the trigger, after a starved cycle inside the occasion hit
    expect_event_count(EV_ABORTED, 1, "slot aborted by a header");
    expect_reg(SLOTS_ABORTED, 32'hffff_ffff, 32'd1, "SLOTS_ABORTED");
    abort = entry_of(EV_ABORTED, 0);
    read_reg(TRACE_TRIGGER_INDEX, value);
    if (value[12:0] != 13'(abort))
      fail($sformatf("TRACE_TRIGGER_INDEX %0d, abort at entry %0d", value[12:0], abort));
    start = -1;
    for (int i = 0; i < abort; i++)
      if (trace_entries[i][EV_OCC_START] && !trace_entries[i][EV_OCC1_START])
        start = i;
    starved = -1;
    for (int i = start + 1; start >= 0 && i < abort; i++)
      if (trace_entries[i][EV_STARVED])
        starved = i;
    $display("tb_top: occasion 0 hit at entry %0d, starved at entry %0d, aborted at entry %0d", start,
             starved, abort);
    if (starved < 0)
      fail("no starved cycle between the occasion hit by the reset and the abort");
    if (abort >= 0 && entry_after(EV_HEADER_TAKEN, abort) < 0)
      fail("no header word taken after the abort");
    if (abort >= 0 && entry_after(EV_OCC1_START, start) >= 0 && entry_after(EV_OCC1_START, start) < abort)
      fail("occasion 1 of the aborted slot started");

    // The core locks at the first header pair and again at the header pair
    // after the abort, and stays locked through the slots in between.
    expect_event_count(EV_LOCKED, 2, "core locked at the first slot and after the abort");
    lock = entry_of(EV_LOCKED, 0);
    header = entry_of(EV_HEADER_TAKEN, 1);
    if (lock < 0 || header < 0 || lock <= header || lock > occasion0_entry(0))
      fail($sformatf("first lock at entry %0d, second header word at %0d, first occasion start at %0d", lock,
                     header, occasion0_entry(0)));
    lock = entry_of(EV_LOCKED, 1);
    header = (abort >= 0) ? entry_after(EV_HEADER_TAKEN, abort) : -1;
    if (header >= 0)
      header = entry_after(EV_HEADER_TAKEN, header + 1);
    $display("tb_top: locks at entries %0d and %0d, second header word after the abort at entry %0d",
             entry_of(EV_LOCKED, 0), lock, header);
    if (lock < 0 || header < 0 || lock <= header || lock > entry_after(EV_OCC_START, header))
      fail($sformatf("lock after the abort at entry %0d, second header word after it at %0d, next occasion start at %0d",
                     lock, header, entry_after(EV_OCC_START, header)));

    // The aborted occasion never raises bank full.
    if (entry_count(EV_BANK_FULL) != entry_count(EV_OCC_START) - 1)
      fail($sformatf("%0d banks full for %0d occasion starts, expected one fewer", entry_count(EV_BANK_FULL),
                     entry_count(EV_OCC_START)));
    if (entry_count(EV_SLOT_WRITTEN) != entry_count(EV_BANK_FULL) / 2)
      fail($sformatf("%0d SLOT records written for %0d banks full", entry_count(EV_SLOT_WRITTEN),
                     entry_count(EV_BANK_FULL)));

    // Every starved cycle lies inside a slot: after a header word and before
    // the bank of its occasion 1 is full.
    // A slot is in progress from a header word until its occasion 1 starts, and
    // then until that occasion's bank is full. Bank full events follow the
    // occasion starts in order, except for the aborted occasion.
    header_seen = 1'b0;
    outside = 0;
    open_occasions.delete();
    for (int i = 0; i < trace_count; i++) begin
      if (trace_entries[i][EV_ABORTED]) begin
        header_seen = 1'b0;
        if (open_occasions.size() != 0)
          void'(open_occasions.pop_back());
      end
      if (trace_entries[i][EV_HEADER_TAKEN])
        header_seen = 1'b1;
      if (trace_entries[i][EV_OCC_START]) begin
        open_occasions.push_back(trace_entries[i][EV_OCC1_START]);
        if (trace_entries[i][EV_OCC1_START])
          header_seen = 1'b0;
      end
      in_slot = header_seen;
      foreach (open_occasions[k])
        if (open_occasions[k])
          in_slot = 1'b1;
      if (trace_entries[i][EV_STARVED] && !in_slot) begin
        if (outside < 5)
          $display("tb_top: starved at entry %0d outside a slot", i);
        outside++;
      end
      if (trace_entries[i][EV_BANK_FULL] && open_occasions.size() != 0)
        void'(open_occasions.pop_front());
    end
    $display("tb_top: %0d starved entries in all", entry_count(EV_STARVED));
    if (outside != 0)
      fail($sformatf("%0d starved entries outside a slot in progress", outside));
    $display("%0t tb_top: trace of the starved run checked", $realtime);
  endtask

  // Wrapped ring: every event recorded, the trigger on the first SLOT record
  // written and 8,191 entries after it, so the oldest entry is the trigger entry.
  task automatic trace_wrap_setup();
    load_model_types();
    trace_arm(24'hff_ffff, 24'(1 << EV_SLOT_WRITTEN), 8191);
  endtask

  // Wait for the capture to end by itself, long before the ring drains.
  task automatic trace_wrap_traffic();
    logic [31:0] status;
    realtime     start;
    bit          wrapped;
    start = $realtime;
    wrapped = 1'b0;
    do begin
      #50us;
      read_reg(TRACE_STATUS, status);
      if (status[18] && !wrapped)
        $display("%0t tb_top: trace ring wrapped, TRACE_STATUS %h", $realtime, status);
      wrapped = status[18];
    end while (status[16] && $realtime - start < 40.0e6);
    if (status[16])
      fail($sformatf("wrapped capture still running after 40 ms, TRACE_STATUS %h", status));
    else
      $display("%0t tb_top: wrapped capture ended, TRACE_STATUS %h", $realtime, status);
  endtask

  task automatic trace_wrap_check();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] window [8192];
    int          start;
    int          users_before;
    int          n;
    int          kind;
    int          wrong;
    int          last_occasion;
    int          last_frame;
    int          skipped;

    read_reg(TRACE_STATUS, status);
    $display("%0t tb_top: wrapped capture, TRACE_STATUS %h", $realtime, status);
    if (status[18:16] != 3'b110)
      fail($sformatf("TRACE_STATUS %h: running %b triggered %b wrapped %b, expected 0 1 1", status,
                     status[16], status[17], status[18]));
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after the capture");
    read_reg(TRACE_START, value);
    start = value[12:0];
    if (has_plant("wrap_start"))
      start = (start + 1) % 8192;
    if (value[31:13] != 19'd0 || start != status[12:0] || start == 0)
      fail($sformatf("TRACE_START %h, next write index %0d: the oldest entry of a wrapped ring is the next one written",
                     value, status[12:0]));
    expect_trace_register(TRACE_TRIGGER_INDEX, 32'(start), "trigger entry is the oldest after 8,191 more");

    read_trace(8192);
    expect_trace_register(TRACE_PAGE, 32'h1, "TRACE_PAGE after reading page 1");
    for (int i = 0; i < 8192; i++)
      window[i] = trace_entries[(start + i) % 8192];
    if (has_plant("wrap_page"))
      for (int i = 0; i < 4096; i++)
        window[(4096 - start + i) % 8192] = trace_entries[i];
    for (int i = 0; i < 8192; i++)
      trace_entries[i] = window[i];
    save_trace();

    if (!trace_entries[0][EV_SLOT_WRITTEN])
      fail($sformatf("oldest entry %h does not hold the SLOT record that triggered", trace_entries[0]));
    expect_recorded_only(24'hff_ffff, -1);
    check_deltas();
    if (trace_entries[0][31:24] == 8'd0)
      fail("the trigger entry has a zero delta");

    // records written and accepted from the first SLOT record on, in the model's order
    users_before = 0;
    while (users_before < model_types.size() && model_types[users_before] == 1)
      users_before++;
    skipped = 0;
    for (int pass = 0; pass < 2; pass++) begin
      n = users_before;
      wrong = 0;
      for (int i = 0; i < trace_count; i++) begin
        logic user;
        logic slot;
        user = trace_entries[i][pass ? EV_USER_ACCEPTED : EV_USER_WRITTEN];
        slot = trace_entries[i][pass ? EV_SLOT_ACCEPTED : EV_SLOT_WRITTEN];
        if (!user && !slot)
          continue;
        // A USER record of the trigger slot may still be accepted in the first entries.
        if (pass == 1 && n == users_before && user && !slot && i < 8) begin
          skipped++;
          continue;
        end
        kind = slot ? 2 : 1;
        if ((user && slot) || n >= model_types.size() || model_types[n] != kind) begin
          if (wrong == 0)
            $display("tb_top: record %0d %s in the wrapped trace at entry %0d is type %0d, model %0d", n,
                     pass ? "accepted" : "written", i, kind, (n < model_types.size()) ? model_types[n] : 0);
          wrong++;
        end
        n++;
      end
      $display("tb_top: records %0d to %0d %s in the wrapped trace", users_before, n - 1,
               pass ? "accepted" : "written");
      if (wrong != 0)
        fail($sformatf("%0d records %s in the wrapped trace differ from the model", wrong,
                       pass ? "accepted" : "written"));
      if (n - users_before < 100)
        fail($sformatf("only %0d records in the wrapped trace", n - users_before));
    end

    // occasions alternate, SOF and EOF alternate, order inside each occasion
    last_occasion = -1;
    last_frame = -1;
    wrong = 0;
    for (int i = 0; i < trace_count; i++) begin
      if (trace_entries[i][EV_OCC_START]) begin
        if (last_occasion == int'(trace_entries[i][EV_OCC1_START]))
          wrong++;
        last_occasion = trace_entries[i][EV_OCC1_START];
      end
      if (trace_entries[i][EV_OCC1_START] && !trace_entries[i][EV_OCC_START])
        wrong++;
      if (trace_entries[i][EV_SOF] && trace_entries[i][EV_EOF])
        wrong++;
      else if (trace_entries[i][EV_SOF] || trace_entries[i][EV_EOF]) begin
        if (last_frame == int'(trace_entries[i][EV_EOF]))
          wrong++;
        last_frame = trace_entries[i][EV_EOF];
      end
    end
    if (wrong != 0)
      fail($sformatf("%0d occasion or frame events out of turn in the wrapped trace", wrong));

    check_record_times_from(0, users_before - skipped);
    $display("%0t tb_top: wrapped trace checked", $realtime);
  endtask

  // As check_record_times, with the first accepted record of the trace being
  // record `first_record` of the run.
  task check_record_times_from(input int first_entry, input int first_record);
    longint first_copy [$];
    longint last_copy [$];
    first_copy = record_first_cycle;
    last_copy = record_last_cycle;
    for (int k = 0; k < first_record; k++) begin
      void'(record_first_cycle.pop_front());
      void'(record_last_cycle.pop_front());
    end
    check_record_times(first_entry);
    record_first_cycle = first_copy;
    record_last_cycle = last_copy;
  endtask

  // Trace armed again after a clk_core reset, before the replay restarts,
  // with TRACE_POST 0, so the capture ends at the trigger entry while the
  // recorded events go on.
  localparam logic [23:0] RESET_RECORDED = 24'(1 << EV_HEADER_TAKEN) | 24'(1 << EV_OCC_START) |
                                           24'(1 << EV_ABORTED) | 24'(1 << EV_LOCKED) |
                                           24'(1 << EV_OCC1_START) | 24'(1 << EV_REPLAYED_START) |
                                           24'(1 << EV_CORE_RESET);

  task automatic trace_reset_arm();
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL cleared by the clk_core reset");
    trace_arm(RESET_RECORDED, 24'(1 << EV_REPLAYED_START), 0);
  endtask

  task automatic trace_reset_check();
    logic [31:0] status;
    logic [31:0] value;
    int          entries;
    int          lock;

    read_reg(TRACE_STATUS, status);
    if (has_plant("post_extra"))
      status = status + 32'd1;
    entries = status[12:0];
    read_reg(TRACE_TRIGGER_INDEX, value);
    $display("%0t tb_top: capture after the clk_core reset, TRACE_STATUS %h, trigger entry %0d", $realtime,
             status, value[12:0]);
    if (status[18:16] != 3'b010 || entries == 0 || 32'(entries) != value[12:0] + 32'd1)
      fail($sformatf("TRACE_STATUS %h with the trigger at entry %0d: with TRACE_POST 0 the capture must stop at the trigger entry",
                     status, value[12:0]));
    expect_trace_register(TRACE_CTRL, 32'h0, "TRACE_CTRL after the capture");
    if (entries == 0)
      return;
    read_trace(entries);
    if (has_plant("reset_lock"))
      for (int i = 0; i < entries; i++)
        trace_entries[i][EV_LOCKED] = 1'b0;
    if (has_plant("reset_core_event"))
      trace_entries[0][EV_CORE_RESET] = 1'b1;
    expect_recorded_only(RESET_RECORDED, -1);
    check_deltas();

    // The last entry is the first replayed occasion start, an occasion 0.
    if (!trace_entries[entries - 1][EV_REPLAYED_START] || !trace_entries[entries - 1][EV_OCC_START] ||
        trace_entries[entries - 1][EV_OCC1_START])
      fail($sformatf("trigger entry %h, expected the start of a replayed occasion 0", trace_entries[entries - 1]));
    expect_event_count(EV_REPLAYED_START, 1, "replayed occasion start, the trigger");
    expect_event_count(EV_OCC_START, 1, "occasion starts up to the trigger");

    // The core locks onto the replayed stream once, after its second header word.
    expect_event_count(EV_LOCKED, 1, "core locked onto the replayed stream");
    lock = entry_of(EV_LOCKED, 0);
    if (lock < 0 || lock <= entry_of(EV_HEADER_TAKEN, 1) || lock > entries - 1)
      fail($sformatf("lock at entry %0d, second header word at %0d, trigger at %0d", lock,
                     entry_of(EV_HEADER_TAKEN, 1), entries - 1));

    // The bridge sees the clk_core reset while the trace is in that reset.
    expect_event_count(EV_CORE_RESET, 0, "clk_core reset seen by the bridge");
    expect_event_count(EV_ABORTED, 0, "slots aborted");
    $display("%0t tb_top: trace after the clk_core reset checked, %0d entries, lock at entry %0d", $realtime,
             entries, lock);
  endtask

  // Radio clock removed in mid-frame: event 18 once, then frames again after the relock.
  localparam logic [23:0] LOSS_RECORDED = 24'(1 << EV_CLOCK_LOST) | 24'(1 << EV_SOF) | 24'(1 << EV_EOF);

  task automatic trace_clock_loss_setup();
    trace_arm(LOSS_RECORDED, 24'(1 << EV_CLOCK_LOST), 8191);
  endtask

  task automatic trace_clock_loss_check();
    logic [31:0] value;
    int          loss;
    int          sof_before;
    int          eof_before;

    trace_stop_and_read("clock loss run");
    if (has_plant("loss_twice"))
      trace_entries[trace_count - 1][EV_CLOCK_LOST] = 1'b1;
    if (has_plant("loss_early")) begin
      for (int i = 0; i < trace_count; i++)
        trace_entries[i][EV_CLOCK_LOST] = 1'b0;
      trace_entries[0][EV_CLOCK_LOST] = 1'b1;
    end
    expect_recorded_only(LOSS_RECORDED, -1);
    check_deltas();
    expect_event_count(EV_CLOCK_LOST, 1, "radio clock lost");
    loss = entry_of(EV_CLOCK_LOST, 0);
    read_reg(TRACE_TRIGGER_INDEX, value);
    if (value[12:0] != 13'(loss))
      fail($sformatf("TRACE_TRIGGER_INDEX %0d, clock loss at entry %0d", value[12:0], loss));
    sof_before = 0;
    eof_before = 0;
    for (int i = 0; i < loss; i++) begin
      if (trace_entries[i][EV_SOF]) sof_before++;
      if (trace_entries[i][EV_EOF]) eof_before++;
    end
    $display("tb_top: clock loss at entry %0d after %0d SOF and %0d EOF, %0d SOF in all", loss, sof_before,
             eof_before, entry_count(EV_SOF));
    if (loss < 0 || sof_before != eof_before + 1)
      fail($sformatf("clock loss at entry %0d after %0d SOF and %0d EOF, expected inside a frame", loss,
                     sof_before, eof_before));
    if (loss < 0 || entry_after(EV_SOF, loss + 1) < 0)
      fail("no SOF in the trace after the relock");
  endtask

  // A slot whose bin count is outside 16 to 251: event 8 once, after that
  // slot's header pair, no occasion of it started, and its SLOT record written
  // after the skip. The slot index comes in +skip_index.
  localparam logic [23:0] SKIP_RECORDED = 24'(1 << EV_HEADER_TAKEN) | 24'(1 << EV_SLOT_WRITTEN) |
                                          24'(1 << EV_OCC_START) | 24'(1 << EV_SKIPPED) |
                                          24'(1 << EV_OCC1_START);

  task automatic trace_skip_setup();
    load_model_types();
    trace_arm(SKIP_RECORDED, 24'(1 << EV_SKIPPED), 8191);
  endtask

  task automatic trace_skip_check();
    logic [31:0] value;
    int          skip;
    int          slots;
    int          index;
    int          next_header;

    if (!$value$plusargs("skip_index=%d", index))
      $fatal(1, "FAIL tb_top: trace_skip needs +skip_index");
    read_reg(SLOTS_DAMAGED, value);
    $display("%0t tb_top: SLOTS_DAMAGED %0d with the skipped slot", $realtime, value);
    trace_stop_and_read("skipped slot");
    if (has_plant("skip_start"))
      trace_entries[trace_count - 1][EV_OCC_START] = 1'b1;
    expect_recorded_only(SKIP_RECORDED, -1);
    check_deltas();
    slots = model_type_count(2);
    expect_event_count(EV_SKIPPED, 1, "slot skipped for its bin count");
    skip = entry_of(EV_SKIPPED, 0);
    read_reg(TRACE_TRIGGER_INDEX, value);
    if (value[12:0] != 13'(skip))
      fail($sformatf("TRACE_TRIGGER_INDEX %0d, skip at entry %0d", value[12:0], skip));

    // Every slot sends its header pair and a SLOT record, and only the skipped slot starts no occasion.
    expect_event_count(EV_HEADER_TAKEN, 2 * slots, "header words, two per slot");
    expect_event_count(EV_SLOT_WRITTEN, slots, "SLOT records written, the skipped slot's included");
    expect_event_count(EV_OCC_START, 2 * (slots - 1), "occasion starts of the slots not skipped");
    next_header = (index + 1 < slots) ? entry_of(EV_HEADER_TAKEN, 2 * index + 2) : trace_count;
    if (next_header < 0)
      next_header = trace_count;
    // The skip ends as the unpacker takes the next header word, in the same cycle at the latest.
    if (skip < 0 || skip <= entry_of(EV_HEADER_TAKEN, 2 * index + 1) || skip > next_header)
      fail($sformatf("skip at entry %0d, header pair of slot index %0d ends at %0d, the next starts at %0d", skip,
                     index, entry_of(EV_HEADER_TAKEN, 2 * index + 1), next_header));
    for (int i = entry_of(EV_HEADER_TAKEN, 2 * index + 1); skip >= 0 && i >= 0 && i <= skip; i++)
      if (trace_entries[i][EV_OCC_START]) begin
        fail($sformatf("occasion start at entry %0d, between the skipped slot's header and the skip at %0d", i,
                       skip));
        break;
      end
    if (skip < 0 || entry_of(EV_SLOT_WRITTEN, index) <= skip)
      fail($sformatf("SLOT record %0d written at entry %0d, the skip at %0d", index,
                     entry_of(EV_SLOT_WRITTEN, index), skip));
    $display("%0t tb_top: slot index %0d skipped at entry %0d", $realtime, index, skip);
  endtask

  // Replay stopped between slots: BRIDGE_CTRL bit 3 cleared as occasion 0 of the
  // first slot starts, so that slot is replayed to its end and the core then
  // waits for a header with the stream starved, and set again 500 us later.
  // Slots of 16 bins otherwise follow each other within about 8,400 cycles.
  localparam logic [23:0] GAP_RECORDED = 24'(1 << EV_HEADER_TAKEN) | 24'(1 << EV_OCC_START) |
                                         24'(1 << EV_ABORTED) | 24'(1 << EV_LOCKED) |
                                         24'(1 << EV_OCC1_START);

  task automatic trace_gap_setup();
    trace_arm(GAP_RECORDED, 24'(1 << EV_LOCKED), 8191);
  endtask

  task automatic trace_gap_traffic();
    wait_occasions(1);
    write_reg(BRIDGE_CTRL, {28'd0, 1'b0, 1'b0, burst, 1'b1});
    $display("%0t tb_top: replay disabled in occasion 0 of the first slot", $realtime);
    #500us;
    write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, burst, 1'b1});
    $display("%0t tb_top: replay enabled again", $realtime);
  endtask

  task automatic trace_gap_check();
    int     gap_slot;
    longint span;

    trace_stop_and_read("replay gap between slots");
    if (has_plant("gap_lock"))
      trace_entries[entry_of(EV_HEADER_TAKEN, 3)][EV_LOCKED] = 1'b1;
    if (has_plant("gap_abort"))
      trace_entries[entry_of(EV_HEADER_TAKEN, 2)][EV_ABORTED] = 1'b1;
    expect_recorded_only(GAP_RECORDED, -1);
    check_deltas();

    // One slot was taken whole and the next header came at least 400 us later.
    gap_slot = -1;
    for (int k = 0; k + 1 < scenario_slots; k++) begin
      span = replay_first[(first_slot_number + k + 1) % NUMBERS] - replay_first[(first_slot_number + k) % NUMBERS];
      $display("tb_top: first header words of slot indexes %0d and %0d are %0d clk_core cycles apart", k, k + 1, span);
      if (span >= 20000 && replay_input[(first_slot_number + k) % NUMBERS] > 0 && gap_slot < 0)
        gap_slot = k;
    end
    if (has_plant("gap_none"))
      gap_slot = -1;
    if (gap_slot < 0)
      fail("no slot taken whole with 400 us to the next header");

    // The lock holds across the gap.
    expect_event_count(EV_LOCKED, 1, "core locked once, at the first slot");
    expect_event_count(EV_ABORTED, 0, "slots aborted");
    expect_event_count(EV_HEADER_TAKEN, 2 * model_slot_records, "header words, two per slot");
    if (entry_of(EV_LOCKED, 0) > entry_of(EV_OCC_START, 0))
      fail($sformatf("lock at entry %0d, after the first occasion start at %0d", entry_of(EV_LOCKED, 0),
                     entry_of(EV_OCC_START, 0)));
  endtask
