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

  // Every read of the trace memory returns 0xDEADDEAD while capture runs.
  task automatic expect_trace_busy(input string when);
    logic [7:0]  errors;
    logic [31:0] value;
    int          wrong;

    u_usb.reg_read(TRACE_DATA, value, errors);
    if (errors != 8'h00 || value != 32'hdeaddead)
      fail($sformatf("trace read at %h while capture runs (%s): errors %h value %h", TRACE_DATA,
                     when, errors, value));
    u_usb.reg_read(16'hfffc, value, errors);
    if (errors != 8'h00 || value != 32'hdeaddead)
      fail($sformatf("trace read at fffc while capture runs (%s): errors %h value %h", when,
                     errors, value));
    u_usb.host_read(TRACE_DATA + 16'h0100, 16, errors);
    wrong = 0;
    for (int i = 0; i < 16; i++)
      if (u_usb.rdata[i] != 32'hdeaddead)
        wrong++;
    if (errors != 8'h00 || wrong != 0)
      fail($sformatf("burst trace read while capture runs (%s): errors %h, %0d of 16 words not deaddead",
                     when, errors, wrong));
    else
      $display("%0t tb_top: trace reads return deaddead while capture runs (%s)", $realtime, when);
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
  endtask
