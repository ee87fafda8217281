// Long-run figures and checks

// Included inside tb_top, which defines the register tasks, sof_ns and fail.

  localparam int  NUMBERS = 4096;
  localparam real SLOT_WORK_CYCLES = 32128.0;
  localparam real CORE_PERIOD_NS = 20.0;
  localparam int  RING_ENTRIES = 341;

  localparam logic [15:0] SLOTS_DROPPED     = 16'h1018;
  localparam logic [15:0] REPLAY_HIGH_WATER = 16'h1020;
  localparam logic [15:0] LANE_HIGH_WATER   = 16'h1024;
  localparam logic [15:0] RELEASE_ERRORS    = 16'h1028;
  localparam logic [15:0] SLOTS_ABORTED     = 16'h2024;

  // run options of the long tests
  real   efficiency_max = 0.0;
  string plant = "";
  int    burst_length = -1;
  int    switch_index = -1;
  bit    switch_burst = 1'b0;
  int    first_slot_number = 0;
  bit    capture_burst = 1'b0;
  int    figures_file = 0;
  int    progress_file = 0;

  // receiver output, frames in arrival order
  longint  fh_data_words = 0;
  int      fh_frames [4] = '{0, 0, 0, 0};
  realtime fh_sof_at [NUMBERS];
  int      fh_sof_slot [NUMBERS];
  realtime fh_eof_at [4][NUMBERS];
  longint  fh_words_at_sof [NUMBERS];

`ifndef NETLIST_SIM
  always @(posedge u_dut.clk_fh)
    for (int lane = 0; lane < 4; lane++)
      if (u_dut.lane_valid[lane] && u_dut.lane_ready[lane]) begin
        if (u_dut.lane_kind[2*lane +: 2] == 2'd0)
          fh_data_words++;
        if (u_dut.lane_kind[2*lane +: 2] == 2'd1 && lane == 0 && fh_frames[0] < NUMBERS) begin
          fh_sof_at[fh_frames[0]] = $realtime;
          fh_sof_slot[fh_frames[0]] = int'(u_dut.lane_data[23:12]);
          fh_words_at_sof[fh_frames[0]] = fh_data_words;
        end
        if (u_dut.lane_kind[2*lane +: 2] == 2'd2) begin
          if (fh_frames[lane] < NUMBERS)
            fh_eof_at[lane][fh_frames[lane]] = $realtime;
          fh_frames[lane]++;
        end
      end
`endif // NETLIST_SIM

  function automatic realtime frame_complete(input int index);
    realtime last;
    last = fh_eof_at[0][index];
    for (int lane = 1; lane < 4; lane++)
      if (fh_eof_at[lane][index] > last)
        last = fh_eof_at[lane][index];
    return last;
  endfunction

  // SDRAM beats in the frames that the bridge writes, lane 0 SOF to EOF
  longint  window_beats_start, window_cycles_start, window_writes_start;
  bit      in_window = 1'b0;
  real     window_efficiency [$];

`ifndef NETLIST_SIM
  always @(posedge u_dut.clk_sdram)
    if (u_dut.lf_valid[0] && u_dut.lf_ready[0]) begin
      if (u_dut.lf_data[33:32] == 2'd1) begin
        in_window = 1'b1;
        window_beats_start = u_sdram.read_beats + u_sdram.write_beats;
        window_cycles_start = u_sdram.cycles;
        window_writes_start = u_sdram.write_beats;
      end
      if (u_dut.lf_data[33:32] == 2'd2 && in_window) begin
        in_window = 1'b0;
        if (u_sdram.write_beats > window_writes_start)
          window_efficiency.push_back(100.0 * real'(u_sdram.read_beats + u_sdram.write_beats - window_beats_start)
                                      / real'(u_sdram.cycles - window_cycles_start));
      end
    end
`endif // NETLIST_SIM

  // replay stream at the core, per slot number
  longint long_cycle = 0;
  int     replay_slots = 0;
  bit     replay_in_slot = 1'b0;
  bit     replay_header_last = 1'b0;
  int     replay_words_left = 0;
  int     replay_number = 0;
  longint replay_first [NUMBERS];
  longint replay_input [NUMBERS];
  longint replay_empty [NUMBERS];
  longint record_written [NUMBERS];

`ifndef NETLIST_SIM
  always @(posedge `PROBE_CLK) begin
    long_cycle++;
    if (replay_in_slot && !u_dut.rp_valid)
      replay_empty[replay_number]++;
    if (u_dut.rp_valid && u_dut.rp_ready) begin
      if (u_dut.rp_data[32]) begin
        if (!replay_header_last) begin
          replay_number = int'(u_dut.rp_data[19:8]);
          replay_first[replay_number] = long_cycle;
          replay_empty[replay_number] = 0;
          replay_words_left = 96 * int'(u_dut.rp_data[7:0]);
          replay_in_slot = 1'b1;
          replay_slots++;
        end
        replay_header_last = 1'b1;
      end else begin
        replay_header_last = 1'b0;
        if (replay_in_slot) begin
          replay_words_left--;
          if (replay_words_left == 0) begin
            replay_input[replay_number] = long_cycle - replay_first[replay_number] + 1;
            replay_in_slot = 1'b0;
          end
        end
      end
    end
    if (u_dut.rf_valid && u_dut.rf_ready && u_dut.rf_data[32] && u_dut.rf_data[31:28] == 4'd2)
      record_written[u_dut.rf_data[11:0]] = long_cycle;
  end
`endif // NETLIST_SIM

  task automatic progress(input string text);
    $display("%0t tb_top: %s", $realtime, text);
    if (progress_file != 0) begin
      $fdisplay(progress_file, "%0.3f ms %s", $realtime / 1.0e6, text);
      $fflush(progress_file);
    end
  endtask

  task automatic figure(input string name, input real value, input string unit);
    $display("tb_top: figure %s %0.4g %s", name, value, unit);
    if (figures_file != 0)
      $fdisplay(figures_file, "%s %0.6g %s", name, value, unit);
  endtask

  // ring occupancy, polled over the host port
  int      ring_high_water = 0;
  realtime ring_high_water_at = 0.0;
  bit      ring_watch = 1'b0;

  task automatic watch_ring();
    logic [31:0] status;
    int          polls;
    polls = 0;
    while (ring_watch) begin
      read_reg(BRIDGE_STATUS, status);
      if (int'(status[8:0]) > ring_high_water) begin
        ring_high_water = int'(status[8:0]);
        ring_high_water_at = $realtime;
      end
      polls++;
      if (polls % 100 == 0)
        progress($sformatf("%0d frames received, %0d slots replayed, %0d records, ring %0d entries",
                           fh_frames[0], replay_slots, u_rpt.records, status[8:0]));
      #50us;
    end
  endtask

  // Clear capture enable across one SOF, so the bridge stores one slot fewer.
  task automatic plant_drop_slot(input int index);
    while ($realtime < sof_ns(index) - 100000.0)
      #5us;
    progress($sformatf("planted fault: capture off across the SOF of slot index %0d", index));
    write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, capture_burst, 1'b0});
    #200us;
    write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, capture_burst, 1'b1});
  endtask

`ifndef NETLIST_SIM
  // Hold the bridge's ring-full flag across one SOF, so the bridge drops a slot
  // that it should store.
  task automatic plant_ring_full(input int index);
    while ($realtime < sof_ns(index) - 100000.0)
      #5us;
    progress($sformatf("planted fault: ring full across the SOF of slot index %0d", index));
    force u_dut.u_bridge.u_ctrl.ring_full = 1'b1;
    #200us;
    release u_dut.u_bridge.u_ctrl.ring_full;
  endtask

  // Name an entry above the ring in the first release after that SOF.
  // Icarus 13 cannot force a variable that a port drives, so these two plants
  // run in Verilator only, like the long runs themselves.
  task automatic plant_release_error(input int index);
`ifdef __ICARUS__
    $fatal(1, "FAIL tb_top: the release plant forces a port variable, which Icarus 13 does not; run it in Verilator");
`else
    while ($realtime < sof_ns(index))
      #5us;
    @(posedge u_dut.rel_req);
    progress("planted fault: release of entry 511");
    force u_dut.rel_index = 9'h1ff;
    @(posedge u_dut.rel_ack);
    release u_dut.rel_index;
`endif
  endtask

  // Mark one sample word as a header while the core is halfway through that slot.
  task automatic plant_abort(input int index);
    int number;
    number = (first_slot_number + index) % NUMBERS;
    while (!(replay_in_slot && replay_number == number && replay_words_left < 48 * 251))
      @(posedge `PROBE_CLK);
    do
      @(negedge `PROBE_CLK);
    while (!(u_dut.rp_valid && u_dut.rp_ready && !u_dut.rp_data[32]));
    progress($sformatf("planted fault: header bit on a sample word of slot %0d", number));
`ifdef __ICARUS__
    $fatal(1, "FAIL tb_top: the abort plant forces a port variable, which Icarus 13 does not; run it in Verilator");
`else
    force u_dut.rp_data[32] = 1'b1;
    @(posedge `PROBE_CLK);
    #1ns;
    release u_dut.rp_data[32];
`endif
  endtask
`endif // NETLIST_SIM

  // mode change between two SOFs, as the interface document requires
  task automatic switch_capture();
    realtime when;
    logic [31:0] status;
    when = (sof_ns(switch_index - 1) + sof_ns(switch_index)) / 2.0;
    if (plant == "late_switch")
      when = sof_ns(switch_index + 1) + 50000.0;
    while ($realtime < when)
      #5us;
    if (burst) begin
      read_reg(BRIDGE_STATUS, status);
      if (status[16])
        fail($sformatf("burst still running before slot index %0d, BRIDGE_STATUS %h", switch_index, status));
    end
    write_reg(BRIDGE_CTRL, {28'd0, 1'b1, 1'b0, switch_burst, 1'b1});
    capture_burst = switch_burst;
    progress($sformatf("capture switched to %s before slot index %0d", switch_burst ? "burst" : "streaming",
                       switch_index));
    if ($realtime > sof_ns(switch_index) - 10000.0)
      fail($sformatf("mode change written at %0.1f us, less than 10 us before the SOF at %0.1f us",
                     $realtime / 1000.0, sof_ns(switch_index) / 1000.0));
  endtask

  task automatic long_traffic();
    int plant_index;
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    figures_file = $fopen({out_dir, "/figures.txt"}, "w");
    progress_file = $fopen({out_dir, "/progress.log"}, "w");
    if (figures_file == 0 || progress_file == 0)
      $fatal(1, "FAIL tb_top: cannot write figures.txt or progress.log in %s", out_dir);
    capture_burst = burst;
    ring_watch = 1'b1;
    fork
      watch_ring();
    join_none

    // pick an even slot number past the mode change for the planted faults
    plant_index = (switch_index > 0 ? switch_index : 0) + 4;
    if (plant_index < scenario_slots && plant != "") begin
      while (((first_slot_number + plant_index) & 1) != 0)
        plant_index++;
    end
    if (plant == "clock_gap")
      u_radio.clock_gap(longint'((sof_ns(plant_index) + 100000.0) * 1000.0),
                        longint'((sof_ns(plant_index) + 101000.0) * 1000.0));
    if (switch_index > 0)
      switch_capture();
    if (plant == "drop_slot")
      plant_drop_slot(plant_index);
`ifndef NETLIST_SIM
    if (plant == "ring_full")
      plant_ring_full(plant_index);
    if (plant == "release_error")
      plant_release_error(plant_index);
    if (plant == "abort")
      plant_abort(plant_index);
`endif // NETLIST_SIM
    if (plant != "" && plant != "drop_slot" && plant != "clock_gap" && plant != "late_switch" &&
        plant != "ring_full" && plant != "release_error" && plant != "abort")
      $fatal(1, "FAIL tb_top: unknown planted fault %s", plant);
  endtask

  // Icarus 13 crashes on a queue that lives in an automatic task or function
  // and passes no queue as an argument, so the routines below that hold or
  // take a queue are static (each one is called from one process at a time)
  // and the long runs stop at once under Icarus instead of using empty queues.
  function real max_of(input real values [$]);
    real result;
    result = values[0];
    foreach (values[i])
      if (values[i] > result)
        result = values[i];
    return result;
  endfunction

  function real min_of(input real values [$]);
    real result;
    result = values[0];
    foreach (values[i])
      if (values[i] < result)
        result = values[i];
    return result;
  endfunction

  function real mean_of(input real values [$]);
    real total;
    total = 0.0;
    foreach (values[i])
      total += values[i];
    return values.size() == 0 ? 0.0 : total / real'(values.size());
  endfunction

  // Check the counters that the scenario fixes. With no more stored slots than
  // ring entries no slot can be dropped, and with no domain reset no header
  // comes inside a slot and no release names an entry that was not sent.
  task automatic check_counters();
    logic [31:0] value;
    int          expected_dropped;
    int          expected_aborted;
    int          expected_release_errors;

    if (stored_slots > RING_ENTRIES)
      $fatal(1, "FAIL tb_top: %0d stored slots exceed the %0d ring entries, SLOTS_DROPPED cannot be derived",
             stored_slots, RING_ENTRIES);
    expected_dropped = 0;
    expected_aborted = 0;
    expected_release_errors = 0;
    progress($sformatf("expected from the scenario: %0d slots dropped (%0d stored, ring of %0d), %0d aborted, %0d release errors",
                       expected_dropped, stored_slots, RING_ENTRIES, expected_aborted, expected_release_errors));
    read_reg(SLOTS_DROPPED, value);
    figure("slots_dropped", real'(value), "slots");
    if (value != 32'(expected_dropped))
      fail($sformatf("slots dropped: register %h reads %h, expected %h", SLOTS_DROPPED, value, expected_dropped));
    read_reg(RELEASE_ERRORS, value);
    figure("release_errors", real'(value), "releases");
    if (value != 32'(expected_release_errors))
      fail($sformatf("release errors: register %h reads %h, expected %h", RELEASE_ERRORS, value,
                     expected_release_errors));
    read_reg(SLOTS_ABORTED, value);
    figure("slots_aborted", real'(value), "slots");
    if (value != 32'(expected_aborted))
      fail($sformatf("slots aborted: register %h reads %h, expected %h", SLOTS_ABORTED, value, expected_aborted));
  endtask

  // figures and the long tests' own checks
  task long_end();
    logic [31:0] value;
    realtime     first_sof, last_sof, span, last_complete, drained;
    real         latency [$];
    real         input_cycles [$];
    real         spacing [$];
    real         empty_cycles [$];
    real         beats, busy_efficiency, min_gap, record_span;
    realtime     complete_of [NUMBERS];
    bit          complete_known [NUMBERS];
    int          frames, burst_last, previous;
    logic [127:0] record;

`ifdef __ICARUS__
    $fatal(1, "FAIL tb_top: the long-run figures pass queues, which Icarus 13 does not; run them in Verilator");
`endif
    latency.delete();
    input_cycles.delete();
    spacing.delete();
    empty_cycles.delete();
    ring_watch = 1'b0;
    frames = fh_frames[0];
    for (int lane = 1; lane < 4; lane++)
      if (fh_frames[lane] < frames)
        frames = fh_frames[lane];
    if (frames != scenario_slots)
      fail($sformatf("%0d complete frames on every lane, %0d sent", frames, scenario_slots));
    if (frames < 2)
      $fatal(1, "FAIL tb_top: fewer than two frames, no figures");
    foreach (complete_known[i])
      complete_known[i] = 1'b0;
    for (int i = 0; i < frames && i < NUMBERS; i++) begin
      complete_of[fh_sof_slot[i]] = frame_complete(i);
      complete_known[fh_sof_slot[i]] = 1'b1;
    end

    // fronthaul
    first_sof = fh_sof_at[0];
    last_sof = fh_sof_at[frames - 1];
    span = last_sof - first_sof;
    figure("slot_period", span / real'(frames - 1) / 1000.0, "us");
    figure("fronthaul_payload_rate", 32.0 * real'(fh_data_words) / real'(frames) * real'(frames - 1) / span, "Gb/s");
    figure("fronthaul_frame_rate", 32.0 * real'(fh_words_at_sof[1] - fh_words_at_sof[0])
           / (frame_complete(0) - fh_sof_at[0]), "Gb/s");

    // SDRAM
    beats = real'(u_sdram.read_beats + u_sdram.write_beats);
    busy_efficiency = 100.0 * beats / real'(u_sdram.busy_cycles);
    figure("sdram_words_written", real'(u_sdram.write_beats), "words");
    figure("sdram_words_read", real'(u_sdram.read_beats), "words");
    figure("sdram_write_rate", real'(u_sdram.write_beats) / ($realtime - first_sof) * 1.0e3, "Mwords/s");
    figure("sdram_read_rate", real'(u_sdram.read_beats) / ($realtime - first_sof) * 1.0e3, "Mwords/s");
    figure("sdram_utilisation", 100.0 * beats / real'(u_sdram.cycles), "%");
    figure("sdram_busy_efficiency", busy_efficiency, "%");
    if (window_efficiency.size() > 0) begin
      figure("sdram_frame_efficiency_mean", mean_of(window_efficiency), "%");
      figure("sdram_frame_efficiency_max", max_of(window_efficiency), "%");
    end
    if (efficiency_max > 0.0 && busy_efficiency > efficiency_max)
      fail($sformatf("SDRAM efficiency %0.2f %% above the throttled %0.1f %%", busy_efficiency, efficiency_max));

    // core
    previous = -1;
    foreach (replay_first[number])
      if (replay_input[number] > 0) begin
        input_cycles.push_back(real'(replay_input[number]));
        empty_cycles.push_back(real'(replay_empty[number]));
      end
    for (int i = 0; i < frames; i++) begin
      if (replay_input[fh_sof_slot[i]] == 0)
        continue;
      if (previous >= 0)
        spacing.push_back(real'(replay_first[fh_sof_slot[i]] - replay_first[previous]));
      previous = fh_sof_slot[i];
    end
    if (input_cycles.size() > 0) begin
      figure("core_input_cycles_min", min_of(input_cycles), "cycles");
      figure("core_input_cycles_mean", mean_of(input_cycles), "cycles");
      figure("core_input_cycles_max", max_of(input_cycles), "cycles");
      figure("core_input_ms_max", max_of(input_cycles) * CORE_PERIOD_NS / 1.0e6, "ms");
      figure("replay_empty_cycles_max", max_of(empty_cycles), "cycles");
    end
    if (spacing.size() > 0) begin
      figure("core_slot_spacing_min", min_of(spacing), "cycles");
      figure("core_slot_spacing_mean", mean_of(spacing), "cycles");
    end

    // slot-to-report latency, from the last EOF of a slot at the receiver to its SLOT record
    drained = -1.0;
    burst_last = (burst && burst_length > 0) ? fh_sof_slot[burst_length - 1] : -1;
    min_gap = 1.0e12;
    for (int i = 0; i < u_rpt.record_queue.size(); i++) begin
      record = u_rpt.record_queue[i];
      if (i > 0 && u_rpt.record_time[i] - u_rpt.record_time[i - 1] < min_gap)
        min_gap = u_rpt.record_time[i] - u_rpt.record_time[i - 1];
      if (record[127:124] != 4'd2 || !complete_known[record[107:96]])
        continue;
      latency.push_back((u_rpt.record_time[i] - complete_of[record[107:96]]) / 1000.0);
      if (int'(record[107:96]) == burst_last)
        drained = u_rpt.record_time[i];
    end
    if (latency.size() > 0) begin
      figure("slot_to_report_min", min_of(latency), "us");
      figure("slot_to_report_mean", mean_of(latency), "us");
      figure("slot_to_report_max", max_of(latency), "us");
    end

    // report link
    if (u_rpt.record_time.size() < 2)
      $fatal(1, "FAIL tb_top: fewer than two records, no link figures");
    record_span = u_rpt.record_time[u_rpt.record_time.size() - 1] - u_rpt.record_time[0];
    figure("report_records", real'(u_rpt.records), "records");
    figure("report_record_rate", real'(u_rpt.records) / record_span * 1.0e9, "records/s");
    figure("report_closest_records", min_gap, "ns");
    figure("report_peak_payload_rate", 128.0 / min_gap, "Gb/s");

    // ring
    figure("ring_high_water", real'(ring_high_water), "entries");
    figure("ring_high_water_at", ring_high_water_at / 1.0e6, "ms");
    if (burst_last >= 0) begin
      last_complete = complete_of[burst_last];
      figure("burst_captured_at", last_complete / 1.0e6, "ms");
      if (drained < 0.0)
        fail($sformatf("no SLOT record of the burst's last slot %0d", burst_last));
      else
        figure("burst_drain_time", (drained - last_complete) / 1.0e6, "ms");
    end

    // bridge and core counters against the scenario
    read_reg(REPLAY_HIGH_WATER, value);
    figure("replay_fifo_high_water", real'(value), "words");
    read_reg(LANE_HIGH_WATER, value);
    figure("lane_fifo_high_water", real'(value), "words");
    check_counters();
    expect_reg(SLOTS_STORED, 32'hffff_ffff, 32'(stored_slots), "slots stored");
    expect_reg(SLOTS_PROCESSED, 32'hffff_ffff, 32'(stored_slots), "slots processed");
    expect_reg(SLOTS_DAMAGED, 32'hffff_ffff, 32'd0, "damaged slots");
    if (replay_slots != stored_slots)
      fail($sformatf("%0d slots replayed into the core, %0d stored by the model", replay_slots, stored_slots));
    figure("simulated_time", $realtime / 1.0e6, "ms");
    $fclose(figures_file);
    figures_file = 0;
  endtask
