// Detector core testbench

`timescale 1ns/1ps

// probe points inside the core
`define CORE u_dut
`define BACK u_dut.u_back
`define PROBE_CLK clk

module tb_core;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rp_valid = 1'b0;
  logic        rp_ready;
  logic [32:0] rp_data = 33'd0;
  logic        rf_valid;
  logic        rf_ready = 1'b0;
  logic [32:0] rf_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  // The trace window is answered at once and not checked here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        trc_req;
  logic        trc_we;
  logic [15:0] trc_addr;
  logic [31:0] trc_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        core_running;

  // run options
  string  model_dir;
  string  out_dir;
  string  script_path;
  string  resets_path;
  int     bubble_percent = 30;
  int     stall_percent = 30;
  int     seed = 1;
  int     timeout_us = 20000;

  integer random_state = 1;
  int     failures = 0;
  int     slots_expected = 0;
  int     slot_records = 0;
  int     user_records = 0;
  int     slot_records_reset = 0;
  int     user_records_reset = 0;
  bit     started = 1'b0;
  longint cycle = 0;

  always #10 clk = ~clk;
  always @(posedge clk) cycle++;

  // verilator lint_off UNUSEDSIGNAL
  logic [10:0] core_events;
  // verilator lint_on UNUSEDSIGNAL

  prach_core u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rp_valid     (rp_valid),
    .rp_ready     (rp_ready),
    .rp_data      (rp_data),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_data      (rf_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .trc_req      (trc_req),
    .trc_we       (trc_we),
    .trc_addr     (trc_addr),
    .trc_wdata    (trc_wdata),
    .trc_ack      (trc_req),
    .trc_rdata    (32'hdeaddead),
    .core_running (core_running),
    .events       (core_events)
  );

  function automatic int random_below(input int limit);
    int value;
    value = $random(random_state);
    if (value < 0)
      value = -value;
    return value % limit;
  endfunction

  task automatic fail(input string what);
    failures++;
    $display("%0t tb_core: ERROR %s", $realtime, what);
  endtask

  // Run one access on the local register port. The acknowledge may come in
  // the cycle of the request, so it is sampled from that edge on.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(posedge clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 1000)
      fail($sformatf("no acknowledge for the %s of %h", write ? "write" : "read", address));
    value = reg_rdata;
  endtask

  // replay stream
  logic [32:0] replay [$];

  task automatic load_replay(input string path);
    int    handle;
    string line;
    int    hdr;
    logic [31:0] word;
    int    headers;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_core: cannot open %s", path);
    headers = 0;
    void'($fgets(line, handle));
    if (line.len() == 0 || line[0] != "#")
      $fatal(1, "FAIL tb_core: %s has no header", path);
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%h %h", hdr, word) != 2)
        $fatal(1, "FAIL tb_core: bad line in %s: %s", path, line);
      replay.push_back({1'(hdr), word});
      headers += hdr;
    end
    $fclose(handle);
    slots_expected = headers / 2;
    $display("tb_core: %0d replay entries, %0d slots", replay.size(), slots_expected);
  endtask

  // clk_core resets between slots, by replay slot index
  localparam int RESETS = 16;
  int  reset_index [RESETS];
  int  reset_slot [RESETS];
  int  reset_ring [RESETS];
  int  reset_count = 0;
  int  reset_next = 0;
  int  slots_offered = 0;
  bit  last_taken_header = 1'b0;
  bit  replay_hold = 1'b0;

  task automatic load_resets(input string path);
    int    handle;
    string line;
    int    index;
    int    slot;
    int    ring;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_core: cannot open %s", path);
    void'($fgets(line, handle));
    if (line.len() == 0 || line[0] != "#")
      $fatal(1, "FAIL tb_core: %s has no header", path);
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%h %h %h", index, slot, ring) != 3)
        $fatal(1, "FAIL tb_core: bad line in %s: %s", path, line);
      if (reset_count == RESETS)
        $fatal(1, "FAIL tb_core: more than %0d resets in %s", RESETS, path);
      reset_index[reset_count] = index;
      reset_slot[reset_count] = slot;
      reset_ring[reset_count] = ring;
      reset_count++;
    end
    $fclose(handle);
    $display("tb_core: %0d clk_core resets between slots", reset_count);
  endtask

  // Offer replay entries with random bubbles, like the replay FIFO's read side.
  // Hold the first header of a slot that a reset comes before, until the reset is done.
  always @(posedge clk) begin
    logic [32:0] head;
    if (rp_valid && rp_ready) begin
      void'(replay.pop_front());
      if (rp_data[32] && !last_taken_header)
        slots_offered++;
      last_taken_header = rp_data[32];
    end
    if (!rp_valid || rp_ready) begin
      head = replay.size() > 0 ? replay[0] : 33'd0;
      if (started && head[32] && !last_taken_header
          && reset_next < reset_count && reset_index[reset_next] == slots_offered)
        replay_hold = 1'b1;
      if (started && !replay_hold && replay.size() > 0 && random_below(100) >= bubble_percent) begin
        rp_valid <= 1'b1;
        rp_data <= replay[0];
      end else
        rp_valid <= 1'b0;
    end
  end

  // A disabled core must leave the next slot's H0 in the FIFO.
  longint held_cycles = 0;

  always @(posedge clk) begin
    if (rp_valid && rp_data[32] && !`CORE.u_unpack.enable && `CORE.u_unpack.state == 3'd0) begin
      if (rp_ready)
        fail($sformatf("header of slot %0d taken while CORE_CTRL bit 0 is clear", rp_data[19:8]));
      else
        held_cycles++;
    end
  end

  // report sink with random stalls
  int          reports_file = 0;
  logic [31:0] record [4];
  int          word_index = 0;

  always @(posedge clk) begin
    if (rf_valid && rf_ready) begin
      if (rf_data[32] != (word_index == 0))
        fail($sformatf("record word %0d with first flag %b", word_index, rf_data[32]));
      record[word_index] = rf_data[31:0];
      word_index = (word_index + 1) % 4;
      if (word_index == 0) begin
        $fdisplay(reports_file, "%08h %08h %08h %08h", record[0], record[1], record[2], record[3]);
        if (record[0][31:28] == 4'd2)
          slot_records++;
        else
          user_records++;
      end
    end
    rf_ready <= random_below(100) >= stall_percent;
  end

  `include "core_probes.svh"

  // Merge time per occasion. The merge of occasion k must end by cycle 16,383
  // after occasion k starts, when occasion k+2 takes its profile bank at N = 16.
  // Its end is the later of bank_done and its last record word. The limit holds
  // with the record port always ready, so it is only checked without report stalls.
  localparam longint MERGE_LIMIT = 16383;
  localparam int MERGES = 1024;
  logic [11:0] merge_slot [MERGES];
  logic        merge_occasion [MERGES];
  logic        merge_bank [MERGES];
  longint      merge_start [MERGES];
  longint      merge_done [MERGES];
  longint      merge_last_record [MERGES];
  int          merge_candidates [MERGES];
  int          merge_users [MERGES];
  int          merge_count = 0;
  longint      merge_clock = 0;
  int          merge_word = 0;
  logic [31:0] merge_w0;

  always @(posedge clk) begin
    int found;
    if (`BACK.start_occasion) begin
      if (merge_count == MERGES)
        $fatal(1, "FAIL tb_core: more than %0d occasions", MERGES);
      merge_slot[merge_count] = `BACK.event_desc[63:52];
      merge_occasion[merge_count] = `BACK.event_desc[51];
      merge_bank[merge_count] = `BACK.next_bank;
      merge_start[merge_count] = merge_clock;
      merge_done[merge_count] = -1;
      merge_last_record[merge_count] = -1;
      merge_candidates[merge_count] = 0;
      merge_users[merge_count] = 0;
      merge_count++;
    end

    // count candidates of the open occasion on their bank
    if (`BACK.u_profile.cand_valid) begin
      found = -1;
      for (int i = merge_count - 1; i >= 0 && found < 0; i--)
        if (merge_done[i] < 0 && merge_bank[i] == `BACK.u_profile.cand_bank)
          found = i;
      if (found < 0)
        fail("candidate on a profile bank with no open occasion");
      else
        merge_candidates[found]++;
    end

    // close the oldest open occasion of the bank
    if (`BACK.bank_done) begin
      found = -1;
      for (int i = 0; i < merge_count && found < 0; i++)
        if (merge_done[i] < 0 && merge_bank[i] == `BACK.bank_done_id)
          found = i;
      if (found < 0)
        fail($sformatf("bank_done of bank %0d with no open occasion", `BACK.bank_done_id));
      else
        merge_done[found] = merge_clock;
    end

    // give each record to the latest occasion of its slot
    if (rf_valid && rf_ready) begin
      if (merge_word == 0)
        merge_w0 = rf_data[31:0];
      merge_word = (merge_word + 1) % 4;
      if (merge_word == 0) begin
        found = -1;
        for (int i = merge_count - 1; i >= 0 && found < 0; i--)
          if (merge_slot[i] == merge_w0[11:0] && merge_occasion[i] == merge_w0[19])
            found = i;
        if (found >= 0) begin
          merge_last_record[found] = merge_clock;
          if (merge_w0[31:28] == 4'd1)
            merge_users[found]++;
        end else if (merge_w0[31:28] == 4'd1)
          fail($sformatf("USER record of slot %0d occasion %0d with no occasion started",
                         merge_w0[11:0], merge_w0[19]));
      end
    end

    merge_clock++;
  end

  function automatic int merges_open();
    int open;
    open = 0;
    for (int i = 0; i < merge_count; i++)
      open += merge_done[i] < 0 ? 1 : 0;
    return open;
  endfunction

  task automatic report_merges();
    longint finish;
    longint worst;
    worst = 0;
    for (int i = 0; i < merge_count; i++) begin
      if (merge_done[i] < 0) begin
        fail($sformatf("merge of slot %0d occasion %0d never ended", merge_slot[i], merge_occasion[i]));
        continue;
      end
      finish = merge_done[i] > merge_last_record[i] ? merge_done[i] : merge_last_record[i];
      finish -= merge_start[i];
      if (finish > worst)
        worst = finish;
      $display("tb_core: merge of slot %0d occasion %0d: candidates %0d, users %0d, bank_done at %0d, end at %0d of %0d cycles",
               merge_slot[i], merge_occasion[i], merge_candidates[i], merge_users[i],
               merge_done[i] - merge_start[i], finish, MERGE_LIMIT);
      if (stall_percent == 0 && finish > MERGE_LIMIT)
        fail($sformatf("merge of slot %0d occasion %0d ends %0d cycles after its start, limit %0d",
                       merge_slot[i], merge_occasion[i], finish, MERGE_LIMIT));
    end
    if (stall_percent == 0)
      $display("tb_core: longest merge %0d cycles of %0d", worst, MERGE_LIMIT);
    else
      $display("tb_core: longest merge %0d cycles, limit not checked with %0d%% report stalls",
               worst, stall_percent);
  endtask

  // Reset clk_core alone and read THRESHOLD in the first cycle after the
  // release, where it must hold its reset value.
  task automatic reset_core();
    int waited;
    $display("tb_core: clk_core reset before replay slot %0d at cycle %0d", slots_offered, cycle);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= 16'h200c;
    @(posedge clk);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 1000)
      fail("no acknowledge for the read in the first cycle after the reset");
    else if (reg_rdata != 32'd0)
      fail($sformatf("THRESHOLD reads %h in the first cycle after the reset", reg_rdata));
    slot_records_reset = slot_records;
    user_records_reset = user_records;
  endtask

  // register script
  task automatic run_script(input string path, input bit after_start);
    int    handle;
    string line;
    string kind;
    int    address;
    int    data;
    logic [31:0] value;
    int    polls;
    bit    past_start;
    longint held_before;

    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_core: cannot open %s", path);
    past_start = 1'b0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line.substr(0, 4) == "param")
        continue;
      void'($sscanf(line, "%s %h %h", kind, address, data));
      if (kind == "start") begin
        past_start = 1'b1;
        if (!after_start)
          break;
        continue;
      end
      if (past_start != after_start)
        continue;
      if (kind == "write")
        reg_access(1'b1, 16'(address), data, value);
      else if (kind == "poll_clear") begin
        polls = 0;
        do begin
          reg_access(1'b0, 16'(address), 32'd0, value);
          polls++;
          repeat (50) @(posedge clk);
        end while ((value & data) != 0 && polls < 100000);
        if ((value & data) != 0)
          fail($sformatf("register %h stays %h", address, value));
      end else if (kind == "wait_occ") begin
        $display("tb_core: waiting for slot %0d occasion %0d", address, data);
        do
          @(posedge clk);
        while (!(`CORE.occ_start && `CORE.occ_desc[63:52] == 12'(address) &&
                 `CORE.occ_desc[51] == 1'(data)));
      end else if (kind == "pause_core") begin
        reg_access(1'b1, 16'h2000, 32'd0, value);
        $display("tb_core: CORE_CTRL bit 0 cleared at cycle %0d for %0d cycles", cycle, address);
        held_before = held_cycles;
        repeat (address) @(posedge clk);
        if (held_cycles == held_before)
          fail("no header held while CORE_CTRL bit 0 was clear");
        $display("tb_core: next header held for %0d cycles, setting CORE_CTRL bit 0", held_cycles - held_before);
        reg_access(1'b1, 16'h2000, 32'd1, value);
      end else if (kind == "end")
        break;
      else
        $fatal(1, "FAIL tb_core: unknown script line %s", line);
    end
    $fclose(handle);
  endtask

  initial begin
    logic [31:0] value;
    logic [32:0] held;

    if (!$value$plusargs("model=%s", model_dir))
      $fatal(1, "FAIL tb_core: no +model");
    if (!$value$plusargs("out=%s", out_dir))
      $fatal(1, "FAIL tb_core: no +out");
    if (!$value$plusargs("script=%s", script_path))
      $fatal(1, "FAIL tb_core: no +script");
    void'($value$plusargs("bubbles=%d", bubble_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    if ($value$plusargs("resets=%s", resets_path))
      load_resets(resets_path);
    random_state = seed;
    $display("tb_core: model %s, %0d%% bubbles, %0d%% report stalls, seed %0d",
             model_dir, bubble_percent, stall_percent, seed);

    load_replay({model_dir, "/replay.hex"});
    open_dump(reports_file, "reports.hex", "w0 w1 w2 w3");
    open_probes();

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // configure, then let the slots in while the rest of the script runs
    $display("tb_core: configuring");
    run_script(script_path, 1'b0);
    started = 1'b1;
    $display("tb_core: replay started at cycle %0d", cycle);
    run_script(script_path, 1'b1);

    // Reset when the held slot is next and every slot before it has its SLOT
    // record, then configure again as a host would.
    while (reset_next < reset_count) begin
      while (!replay_hold)
        @(posedge clk);
      while (slot_records < reset_index[reset_next])
        @(posedge clk);
      held = replay[0];
      if (held[19:8] != 12'(reset_slot[reset_next]) || held[31:23] != 9'(reset_ring[reset_next]))
        fail($sformatf("replay slot %0d is slot %0d ring index %0d, the reset list names slot %0d ring index %0d",
                       slots_offered, held[19:8], held[31:23], reset_slot[reset_next],
                       reset_ring[reset_next]));
      repeat (100) @(posedge clk);
      reset_core();
      run_script(script_path, 1'b0);
      reset_next++;
      replay_hold = 1'b0;
      $display("tb_core: configured again, replay resumed at cycle %0d", cycle);
    end

    while (slot_records < slots_expected)
      @(posedge clk);
    repeat (200) @(posedge clk);

    // wait for the last merges to end, within their limit
    for (longint waited = 0; merges_open() > 0 && waited <= MERGE_LIMIT; waited++)
      @(posedge clk);
    $display("tb_core: %0d SLOT and %0d USER records at cycle %0d", slot_records, user_records, cycle);

    // counters against the records since the last reset
    reg_access(1'b0, 16'h201c, 32'd0, value);
    if (value != 32'(slot_records - slot_records_reset))
      fail($sformatf("SLOTS_PROCESSED %0d, %0d SLOT records", value, slot_records - slot_records_reset));
    reg_access(1'b0, 16'h2020, 32'd0, value);
    if (value != 32'(user_records - user_records_reset))
      fail($sformatf("USERS_REPORTED %0d, %0d USER records", value, user_records - user_records_reset));
    if (replay.size() != 0)
      fail($sformatf("%0d replay entries not taken", replay.size()));
    report_merges();

    $fclose(reports_file);
    close_probes();
    if (failures != 0)
      $fatal(1, "FAIL tb_core: %0d errors", failures);
    $display("PASS tb_core");
    $finish;
  end

  initial begin
    #1us;
    while ($realtime < timeout_us * 1000.0)
      #1us;
    $fatal(1, "FAIL tb_core: time-out after %0d us with %0d of %0d SLOT records",
           timeout_us, slot_records, slots_expected);
  end

endmodule
