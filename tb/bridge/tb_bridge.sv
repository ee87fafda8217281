// Speed bridge testbench

`timescale 1ps/1ps

module tb_bridge #(
  parameter int     THROTTLE_CK = 0,
  parameter longint READ_AC_PS  = 10000,
  parameter longint READ_OH_PS  = 7000
);

  localparam longint SDRAM_PS = 7000;
  localparam longint RPT_PS   = 6667;

  // run settings, from plusargs
  string  folder;
  string  test;
  real    fh_ppm;
  int     release_delay_us;
  longint core_ps;

  // clocks
  logic clk_sdram, clk_sdram_rd, sd_clk, clk_fh, clk_core, clk_rpt;
  real  fh_half_ps;
  bit   fh_stop;

  initial begin
    clk_sdram = 1'b0;
    forever #(SDRAM_PS / 2) clk_sdram = ~clk_sdram;
  end

  // capture phase 20/32 and SDRAM clock 23/32 of a period after clk_sdram
  initial begin
    clk_sdram_rd = 1'b0;
    #(SDRAM_PS * 20 / 32);
    forever #(SDRAM_PS / 2) clk_sdram_rd = ~clk_sdram_rd;
  end

  initial begin
    sd_clk = 1'b0;
    #(SDRAM_PS * 23 / 32);
    forever #(SDRAM_PS / 2) sd_clk = ~sd_clk;
  end

  // fronthaul clock, 150 MHz scaled by the radio's offset
  initial begin
    fh_ppm = 0.0;
    if ($value$plusargs("fh_ppm=%f", fh_ppm)) ;
    fh_half_ps = 3333.3333 / (1.0 + fh_ppm * 1.0e-6);
    clk_fh = 1'b0;
    #(1234);
    forever begin
      #(fh_half_ps);
      if (!fh_stop || clk_fh) clk_fh = ~clk_fh;
    end
  end

  // core clock, 50 MHz unless a case needs a faster consumer
  initial begin
    core_ps = 20000;
    if ($value$plusargs("core_ps=%d", core_ps)) ;
    clk_core = 1'b0;
    #(3100);
    forever #(core_ps / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_rpt = 1'b0;
    #(2200);
    forever #(RPT_PS / 2) clk_rpt = ~clk_rpt;
  end

  // resets, each released on its own clock
  logic rst_n, core_hold, fh_hold;
  logic rst_sdram_n, rst_fh_n, rst_core_n, rst_rpt_n;

  lib_reset_sync u_sdram_reset (.clk(clk_sdram), .arst_n(rst_n), .rst_n(rst_sdram_n));
  lib_reset_sync u_fh_reset (.clk(clk_fh), .arst_n(rst_n & ~fh_hold), .rst_n(rst_fh_n));
  lib_reset_sync u_core_reset (.clk(clk_core), .arst_n(rst_n & ~core_hold), .rst_n(rst_core_n));
  lib_reset_sync u_rpt_reset (.clk(clk_rpt), .arst_n(rst_n), .rst_n(rst_rpt_n));

  // lane feeders and lane FIFOs
  logic [3:0]   feed_valid;
  logic [7:0]   feed_kind;
  logic [127:0] feed_data;
  logic [3:0]   fifo_wr_ready;
  logic [3:0]   lane_valid, lane_ready;
  logic [135:0] lane_data;
  logic [39:0]  lane_count;
  int           lane_overflows;

  lane_feeder #(.LANE(0)) u_feeder0 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(feed_valid[0]),
    .lane_kind(feed_kind[1:0]), .lane_data(feed_data[31:0]));
  lane_feeder #(.LANE(1)) u_feeder1 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(feed_valid[1]),
    .lane_kind(feed_kind[3:2]), .lane_data(feed_data[63:32]));
  lane_feeder #(.LANE(2)) u_feeder2 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(feed_valid[2]),
    .lane_kind(feed_kind[5:4]), .lane_data(feed_data[95:64]));
  lane_feeder #(.LANE(3)) u_feeder3 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(feed_valid[3]),
    .lane_kind(feed_kind[7:6]), .lane_data(feed_data[127:96]));

  // lane FIFOs as in prach_top, frame end flag and saturated fill in lane_count
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_fifo
    logic [9:0] fill;
    logic       marked;

    lib_async_fifo #(.W(34), .AW(9), .OUTPUT_REG(1), .MARKS(1)) u_fifo (
      .wr_clk(clk_fh), .wr_rst_n(rst_fh_n), .wr_valid(feed_valid[lane]), .wr_ready(fifo_wr_ready[lane]),
      .wr_data({feed_kind[2 * lane +: 2], feed_data[32 * lane +: 32]}), .wr_mark(feed_kind[2 * lane +: 2] != 2'd0),
      .wr_count(),
      .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_valid(lane_valid[lane]), .rd_ready(lane_ready[lane]),
      .rd_data(lane_data[34 * lane +: 34]), .rd_count(fill), .rd_marked(marked));

    assign lane_count[10 * lane +: 10] = {marked, fill[9] ? 9'h1FF : fill[8:0]};
  end

  always @(posedge clk_fh)
    if (rst_fh_n && (feed_valid & ~fifo_wr_ready) != 4'h0) lane_overflows++;

  // replay FIFO and the core-side checker
  logic        rp_valid, rp_ready;
  logic [32:0] rp_data;
  logic [11:0] rp_count;
  logic        core_valid, core_ready;
  logic [32:0] core_entry;

  lib_async_fifo #(.W(33), .AW(11)) u_replay_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_valid(rp_valid), .wr_ready(rp_ready), .wr_data(rp_data),
    .wr_mark(1'b0), .wr_count(rp_count),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_valid(core_valid), .rd_ready(core_ready), .rd_data(core_entry),
    .rd_count(), .rd_marked());

  replay_sink u_sink (.clk(clk_core), .rst_n(rst_core_n), .valid(core_valid), .ready(core_ready), .entry(core_entry));

  // core reset level into clk_sdram, or forced at a chosen clk_sdram edge
  logic core_level, core_force, core_in_reset;
  lib_sync2 #(.W(1)) u_core_level (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(~rst_core_n), .q(core_level));
  assign core_in_reset = core_level | core_force;

  // slot release from the report link, or driven on clk_sdram for exact timing
  logic       rpt_req, rel_req, rel_ack, direct_req, direct_release;
  logic [8:0] rpt_index, rel_index, direct_index;
  release_driver u_release (.clk(clk_rpt), .rst_n(rst_rpt_n), .rel_req(rpt_req), .rel_index(rpt_index), .rel_ack);
  assign rel_req = direct_release ? direct_req : rpt_req;
  assign rel_index = direct_release ? direct_index : rpt_index;

  // register port
  logic        reg_req, reg_we, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  // A clk_fh reset reaches the bridge as a lost clock, as in prach_top
  logic fh_clock_lost, fh_held_sd, fh_down;
  lib_sync2 #(.W(1)) u_fh_level (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(~rst_fh_n), .q(fh_held_sd));

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) fh_down <= 1'b1;
    else fh_down <= fh_clock_lost | fh_held_sd;
  end

  // bridge and SDRAM
  wire         sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [12:0] sd_a;
  wire  [31:0] sd_dq;
  wire  [3:0]  sd_dqm;

  bridge_top u_bridge (
    .clk_sdram, .clk_sdram_rd, .rst_n(rst_sdram_n),
    .lane_valid, .lane_ready, .lane_data, .lane_count,
    .rp_valid, .rp_ready, .rp_data, .rp_count,
    .core_in_reset, .fh_clock_lost(fh_down),
    .rel_req, .rel_index, .rel_ack,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm);

  // Fold the board's round trip into the read data timing: output delay,
  // traces and input buffer (6.0 ns) less the capture clock's insertion
  // (1.5 ns) are added to tAC and tOH, as in the specification's SDRAM budget.
  sdram_model #(.T_AC_PS(READ_AC_PS), .T_OH_PS(READ_OH_PS), .THROTTLE_CK(longint'(THROTTLE_CK))) u_sdram (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a(sd_a[11:0]), .sd_dq, .sd_dqm);

  bridge_monitor u_monitor (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a,
    .rp_valid, .rp_ready, .rp_data, .release_step(u_bridge.ev_released), .rel_ack, .lane_valid, .lane_data);

  // clk_sdram cycle of each slot closed into the ring
  longint stored_cycle [$];
  always @(posedge clk_sdram) if (u_bridge.ev_stored) stored_cycle.push_back(u_monitor.cycle);

  // clk_sdram cycle of each AUTO REFRESH at the pins
  longint refresh_cycle [$];
  always @(posedge clk_sdram)
    if (rst_sdram_n && !sd_cs_n && !sd_ras_n && !sd_cas_n && sd_we_n) refresh_cycle.push_back(u_monitor.cycle);

  int address_bit_errors;
  always @(posedge sd_clk) if (sd_a[12] !== 1'b0 && rst_sdram_n && !sd_cs_n) address_bit_errors++;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // register access on the local port, driven and sampled on the falling edge
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    @(negedge clk_sdram);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    @(negedge clk_sdram);
    reg_req = 1'b0;
    while (!reg_ack) @(negedge clk_sdram);
    value = reg_rdata;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    @(negedge clk_sdram);
    reg_addr = address;
    reg_wdata = value;
    reg_we = 1'b1;
    reg_req = 1'b1;
    @(negedge clk_sdram);
    reg_req = 1'b0;
    while (!reg_ack) @(negedge clk_sdram);
    reg_we = 1'b0;
  endtask

  // release each slot some time after the checker has taken all of it
  // A release waits while it names hold_index, so the ones after it wait too.
  bit         auto_release;
  int         released;
  int         hold_index;
  longint     release_due [$];
  logic [8:0] release_entry [$];
  always @(posedge clk_core) begin : releaser
    logic [31:0] h0;
    if (auto_release && released < u_sink.done_h0.size() &&
        int'(u_sink.done_h0[released][31:23]) != hold_index) begin
      h0 = u_sink.done_h0[released];
      release_due.push_back($time + longint'(release_delay_us) * 1_000_000);
      release_entry.push_back(h0[31:23]);
      released++;
    end
    if (release_due.size() > 0 && $time >= release_due[0]) begin
      void'(release_due.pop_front());
      u_release.release_slot(release_entry.pop_front());
    end
  end

  // efficiency and fill while all four lanes deliver frames
  bit     frame_window;
  longint window_cycles, window_beats, window_count;
  real    window_efficiency_min;
  int     replay_underruns;
  int     lane_fill_max;
  longint beats_start, cycles_start;
  always @(posedge clk_sdram) begin
    if (rst_sdram_n) begin
      for (int lane = 0; lane < 4; lane++)
        if (int'(lane_count[10 * lane +: 9]) > lane_fill_max) lane_fill_max = int'(lane_count[10 * lane +: 9]);
    end
  end

  task automatic frame_watch();
    logic [3:0] in_frame;
    real        efficiency;
    forever begin
      @(posedge clk_fh);
      in_frame[0] = u_feeder0.running && u_feeder0.next < u_feeder0.entry_block.size() && u_feeder0.entry_kind[u_feeder0.next] != 2'd1;
      in_frame[1] = u_feeder1.running && u_feeder1.next < u_feeder1.entry_block.size() && u_feeder1.entry_kind[u_feeder1.next] != 2'd1;
      in_frame[2] = u_feeder2.running && u_feeder2.next < u_feeder2.entry_block.size() && u_feeder2.entry_kind[u_feeder2.next] != 2'd1;
      in_frame[3] = u_feeder3.running && u_feeder3.next < u_feeder3.entry_block.size() && u_feeder3.entry_kind[u_feeder3.next] != 2'd1;
      if (!frame_window && in_frame == 4'hF) begin
        frame_window = 1'b1;
        beats_start = u_sdram.read_beats + u_sdram.write_beats;
        cycles_start = u_sdram.cycles;
      end else if (frame_window && in_frame != 4'hF) begin
        frame_window = 1'b0;
        efficiency = 100.0 * real'(u_sdram.read_beats + u_sdram.write_beats - beats_start)
                     / real'(u_sdram.cycles - cycles_start);
        window_cycles += u_sdram.cycles - cycles_start;
        window_beats += u_sdram.read_beats + u_sdram.write_beats - beats_start;
        window_count++;
        if (efficiency < window_efficiency_min) window_efficiency_min = efficiency;
        $display("tb_bridge: frame window %0d, %0.1f %% of SDRAM cycles carry data, replay FIFO %0d words",
                 window_count, efficiency, rp_count);
      end
    end
  endtask

  // stall of the checker inside a slot, in clk_core cycles
  longint stall_max_slot;
  longint stall_this_slot;
  int     last_complete;
  always @(posedge clk_core) begin
    if (rst_core_n && u_sink.current >= 0 && core_ready && !core_valid) stall_this_slot++;
    if (u_sink.complete != last_complete) begin
      if (stall_this_slot > stall_max_slot) stall_max_slot = stall_this_slot;
      stall_this_slot = 0;
      last_complete = u_sink.complete;
    end
  end

  task automatic start_feeders();
    u_feeder0.start();
    u_feeder1.start();
    u_feeder2.start();
    u_feeder3.start();
  endtask

  function automatic bit feeders_done();
    return u_feeder0.done() && u_feeder1.done() && u_feeder2.done() && u_feeder3.done();
  endfunction

  function automatic int sink_errors();
    int total;
    total = u_sink.errors + u_sink.stray;
    return total;
  endfunction

  logic [31:0] value, stored, replayed, released_count, damaged, dropped, errors, high_replay, high_lane, status;

  task automatic read_counters();
    read_register(16'h100C, stored);
    read_register(16'h1010, replayed);
    read_register(16'h1014, released_count);
    read_register(16'h1018, dropped);
    read_register(16'h101C, damaged);
    read_register(16'h1028, errors);
    read_register(16'h1020, high_replay);
    read_register(16'h1024, high_lane);
    read_register(16'h1008, status);
    $display("tb_bridge: stored %0d, replayed %0d, released %0d, dropped %0d, damaged %0d, release errors %0d, in use %0d",
             stored, replayed, released_count, dropped, damaged, errors, status[8:0]);
    $display("tb_bridge: high water, replay FIFO %0d, lane FIFO %0d", high_replay, high_lane);
  endtask

  // wait for the SDRAM initialisation, then configure the bridge
  task automatic bring_up(input bit burst);
    status = '0;
    while (!status[18]) begin
      #(10_000_000);
      read_register(16'h1008, status);
    end
    $display("tb_bridge: SDRAM initialised at %0.1f us", $realtime / 1.0e6);
    if (burst) begin
      write_register(16'h1004, 32'd341);
      write_register(16'h1000, 32'hF);
    end else begin
      write_register(16'h1000, 32'h9);
    end
  endtask

  task automatic common_checks();
    $display("tb_bridge: sdram %s", u_sdram.summary());
    check(u_sdram.violations == 0 && u_sdram.row_wraps == 0,
          $sformatf("SDRAM rules kept, %0d violations, %0d bursts over a row end", u_sdram.violations,
                    u_sdram.row_wraps));
    check(lane_overflows == 0 && address_bit_errors == 0,
          $sformatf("no lane FIFO overflow (%0d), sd_a[12] low (%0d)", lane_overflows, address_bit_errors));
  endtask

  // ring cases
  longint t_rise, t_ack, last_burst;
  int     loss_sof;
  int     targets [$];
  longint target_ack [$];
  int     bursts_at_release [$];
  int     range_indices [$] = '{100, 341, 400, 511};
  logic [31:0] range_errors;
  bit     range_ok;
  int     acks_before, cut_errors, order_errors, boundary_errors, header_index, target_entry, missing_index;

  task automatic configure(input logic [31:0] control, input logic [31:0] burst_length);
    status = '0;
    while (!status[18]) begin
      #(10_000_000);
      read_register(16'h1008, status);
    end
    $display("tb_bridge: SDRAM initialised at %0.1f us", $realtime / 1.0e6);
    write_register(16'h1004, burst_length);
    write_register(16'h1000, control);
  endtask

  task automatic wait_cycle(input longint target);
    while (u_monitor.cycle < target) @(negedge clk_sdram);
  endtask

  // release on clk_sdram, so that its timing against the command pins is exact
  task automatic release_now(input logic [8:0] index, output longint rise, output longint acked);
    direct_index = index;
    @(negedge clk_sdram);
    direct_req = 1'b1;
    rise = u_monitor.cycle;
    while (!rel_ack) @(negedge clk_sdram);
    acked = u_monitor.cycle;
    direct_req = 1'b0;
    while (rel_ack) @(negedge clk_sdram);
  endtask

  // wait for whole slots at the checker, up to a time limit in microseconds
  task automatic wait_slots_replayed(input int count, input real limit_us);
    real t_limit;
    t_limit = $realtime + limit_us * 1.0e6;
    while (u_sink.complete < count && $realtime < t_limit) #(5_000_000);
  endtask

  task automatic report_sink();
    $display("tb_bridge: sink took %0d whole slots, %0d headers, %0d words, %0d errors, %0d stray",
             u_sink.complete, u_sink.got_slot.size(), u_sink.words, u_sink.errors, u_sink.stray);
    for (int i = 0; i < u_sink.got_slot.size(); i++)
      if (u_sink.got_cut[i] >= 0 || u_sink.got_replayed[i])
        $display("tb_bridge: header %0d names slot %0d, replayed flag %0d, %0s", i,
                 u_sink.got_slot[i] < 0 ? -1 : int'(u_sink.slot_number(u_sink.got_slot[i])),
                 u_sink.got_replayed[i], u_sink.got_cut[i] < 0 ? "not cut" : $sformatf("cut after %0d words", u_sink.got_cut[i]));
  endtask

  // every expected slot came whole at least once
  function automatic bit none_lost();
    for (int i = 0; i < u_sink.slots_expected(); i++)
      if (u_sink.copies(i, 1'b1) == 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_ring(input int slots);
    #(100_000_000);
    read_counters();
    check(released_count == 32'(slots) && status[8:0] == 9'd0,
          $sformatf("every entry released at the end (SLOTS_RELEASED %0d of %0d, in use %0d)", released_count, slots,
                    status[8:0]));
    common_checks();
  endtask

  // release the entry under replay in a sweep of offsets around its next read
  // burst, so that some releases land between ACTIVE and READ
  longint trial_rise [$];
  longint trial_ack [$];
  int     trial_entry [$];

  task automatic release_sweep(input int trials);
    int     entry;
    int     first;
    longint period;
    longint target;
    longint rise;
    longint acked;
    real    t_limit;
    for (int t = 0; t < trials; t++) begin
      entry = t;

      // wait for the first two read bursts of the entry
      t_limit = $realtime + 200.0e6;
      do begin
        @(negedge clk_sdram);
        first = -1;
        for (int i = 0; i < u_monitor.burst_entry.size(); i++)
          if (u_monitor.burst_entry[i] == entry) begin
            if (first < 0) first = i;
            else break;
          end
      end while ((first < 0 || u_monitor.burst_entry.size() < first + 2 ||
                  u_monitor.burst_entry[first + 1] != entry) && $realtime < t_limit);
      if ($realtime >= t_limit) begin
        $display("tb_bridge: entry %0d never read twice", entry);
        break;
      end

      // aim at the third burst, one cycle later each trial over eight cycles
      period = u_monitor.burst_active[first + 1] - u_monitor.burst_active[first];
      target = u_monitor.burst_active[first + 1] + period - 6 + longint'(t) % 8;
      wait_cycle(target - 1);
      release_now(9'(entry), rise, acked);
      trial_entry.push_back(entry);
      trial_rise.push_back(rise);
      trial_ack.push_back(acked);
    end
  endtask

  // Facts of each release of the sweep. Cycles are clk_sdram edges. A command
  // seen at the pins after edge p was decided in cycle p - 2, a release raised
  // after edge e is sampled in cycle e + 2 behind the two synchronizer flops,
  // and the step event seen after edge s shows a step decided in cycle s - 1.
  int sweep_hits, sweep_step_errors, sweep_word_errors, sweep_boundary_errors, sweep_start_errors;
  int sweep_next_errors;

  task automatic check_sweep(input string label);
    int     reads;
    int     without_read;
    int     words;
    longint step;
    longint sample;
    longint last_active;
    bit     hit;
    string  where;
    sweep_hits = 0;
    sweep_step_errors = 0;
    sweep_word_errors = 0;
    sweep_boundary_errors = 0;
    sweep_start_errors = 0;
    sweep_next_errors = 0;
    foreach (trial_rise[t]) begin
      sample = trial_rise[t] + 2;
      step = -1;
      foreach (u_monitor.step_cycle[i])
        if (u_monitor.step_cycle[i] >= trial_rise[t] && u_monitor.step_cycle[i] <= trial_ack[t]) begin
          step = u_monitor.step_cycle[i] - 1;
          break;
        end
      header_index = u_monitor.last_header_of(trial_entry[t]);
      words = header_index < 0 ? -1 : u_monitor.header_words[header_index];
      reads = u_monitor.reads_of(trial_entry[t], 1'b0);
      without_read = u_monitor.reads_of(trial_entry[t], 1'b1);
      last_active = -1;
      hit = 1'b0;
      foreach (u_monitor.burst_entry[i]) begin
        if (u_monitor.burst_entry[i] == trial_entry[t]) begin
          last_active = u_monitor.burst_active[i];

          // release sampled after the ACTIVE and before the READ of this burst
          if (u_monitor.burst_active[i] - 2 < sample && sample < u_monitor.burst_active[i] + 1) begin
            hit = 1'b1;
            if (step < 0 || u_monitor.burst_read[i] < 0 || step < u_monitor.burst_read[i] - 2) begin
              sweep_step_errors++;
              $display("tb_bridge: %s entry %0d: step in cycle %0d, READ of the burst at the pins after edge %0d",
                       label, trial_entry[t], step, u_monitor.burst_read[i]);
            end
          end
        end

        // no read decided after the sample until rel_ack rises
        if (u_monitor.burst_active[i] - 2 > sample && u_monitor.burst_active[i] - 2 < trial_ack[t]) begin
          sweep_start_errors++;
          $display("tb_bridge: %s entry %0d: read of entry %0d decided in cycle %0d, release sampled %0d, acknowledged %0d",
                   label, trial_entry[t], u_monitor.burst_entry[i], u_monitor.burst_active[i] - 2, sample,
                   trial_ack[t]);
        end
      end
      if (hit) sweep_hits++;

      if (words != 64 * reads || without_read != 0) sweep_word_errors++;
      if (words < 0 || words % 64 != 0 || words >= 8 * 12 * 16 || last_active > trial_ack[t] + 2)
        sweep_boundary_errors++;
      if (header_index < 0 || header_index + 1 >= u_monitor.header_h0.size() ||
          int'(u_monitor.header_h0[header_index + 1][31:23]) != trial_entry[t] + 1)
        sweep_next_errors++;
      where = hit ? ", between ACTIVE and READ" : "";
      $display("tb_bridge: %s entry %0d: release sampled in cycle %0d%s, step %0d, ack %0d, %0d reads, %0d without READ, %0d words pushed, last ACTIVE %0d",
               label, trial_entry[t], sample, where, step, trial_ack[t], reads,
               without_read, words, last_active);
    end
  endtask

  // replayed flag of the first and the last whole copy of an expected slot
  function automatic int replayed_flag_of(input int slot);
    for (int i = u_sink.got_slot.size() - 1; i >= 0; i--)
      if (u_sink.got_slot[i] == slot && u_sink.got_done[i]) return int'(u_sink.got_replayed[i]);
    return -1;
  endfunction

  function automatic int first_flag_of(input int slot);
    foreach (u_sink.got_slot[i])
      if (u_sink.got_slot[i] == slot && u_sink.got_done[i]) return int'(u_sink.got_replayed[i]);
    return -1;
  endfunction

  task automatic wait_all_whole(input real limit_us);
    real t_limit;
    t_limit = $realtime + limit_us * 1.0e6;
    while (!none_lost() && $realtime < t_limit) #(5_000_000);
  endtask

  task automatic release_through_link(input logic [8:0] index);
    u_release.release_slot(index);
    #(1_000_000);
    while (!u_release.idle()) #(1_000_000);
  endtask

  // expected slot index of a slot number, the later copy when it is stored twice
  function automatic int expected_index(input logic [11:0] number, input bit later);
    int index;
    index = -1;
    for (int i = 0; i < u_sink.slots_expected(); i++)
      if (u_sink.slot_number(i) == number && (index < 0 || later)) index = i;
    return index;
  endfunction

  // regions left out of the comparison, as lanes of one expected slot
  task automatic skip_lanes(input int slot, input logic [3:0] lanes, input int bin_count);
    for (int region = 0; region < 8; region++)
      if (lanes[region % 4]) begin
        u_sink.skip_slot.push_back(slot);
        u_sink.skip_first.push_back(region * 12 * bin_count);
        u_sink.skip_count.push_back(12 * bin_count);
      end
  endtask

  // mean spacing of three AUTO REFRESH commands after the next two
  task automatic refresh_spacing(output real spacing);
    real t_limit;
    refresh_cycle.delete();
    t_limit = $realtime + 200.0e6;
    while (refresh_cycle.size() < 6 && $realtime < t_limit) #(1_000_000);
    spacing = refresh_cycle.size() < 6 ? -1.0 : real'(refresh_cycle[5] - refresh_cycle[2]) / 3.0;
  endtask

  real refresh_seen, refresh_zero;

  // Write the refresh interval, read it back and measure it at the pins. A
  // refresh holds the engine for tRFC (10 cycles), which bounds a short interval.
  task automatic refresh_case(input logic [31:0] written, input logic [31:0] expected);
    int cycles;
    cycles = expected < 10 ? 10 : int'(expected);
    write_register(16'h102C, written);
    read_register(16'h102C, value);
    refresh_spacing(refresh_seen);
    $display("tb_bridge: REFRESH_INTERVAL written %0d, reads %0d, AUTO REFRESH every %0.1f cycles", written, value,
             refresh_seen);
    check(value == expected && refresh_seen >= real'(cycles) - 1.0 && refresh_seen <= real'(cycles) + 1.0,
          $sformatf("REFRESH_INTERVAL write of %0d reads %0d and refreshes every %0d cycles", written, expected,
                    cycles));
  endtask

  function automatic bit is_target(input int k);
    foreach (targets[i]) if (targets[i] == k) return 1'b1;
    return 1'b0;
  endfunction

  // end a case that waits for an event that never comes
  initial begin : watchdog
    longint limit_us;
    limit_us = 15000;
    if ($value$plusargs("limit_us=%d", limit_us)) ;
    #(limit_us * 1_000_000);
    $display("FAIL %s ran past its time limit of %0d us", test, limit_us);
    $fatal(1, "tb_bridge: time limit");
  end

  int expected_slots;
  real t_end;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fh_clock_lost = 1'b0;
    core_hold = 1'b0;
    fh_hold = 1'b0;
    fh_stop = 1'b0;
    core_force = 1'b0;
    direct_release = 1'b0;
    direct_req = 1'b0;
    direct_index = '0;
    rst_n = 1'b0;
    auto_release = 1'b1;
    released = 0;
    hold_index = -1;
    lane_overflows = 0;
    address_bit_errors = 0;
    frame_window = 1'b0;
    window_cycles = 0;
    window_beats = 0;
    window_count = 0;
    window_efficiency_min = 100.0;
    replay_underruns = 0;
    lane_fill_max = 0;
    stall_max_slot = 0;
    stall_this_slot = 0;
    last_complete = 0;
    release_delay_us = 20;
    if ($value$plusargs("release_delay_us=%d", release_delay_us)) ;
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "tb_bridge: +case=FOLDER is required");
    if (!$value$plusargs("test=%s", test)) test = "capture";
    u_feeder0.load(folder);
    u_feeder1.load(folder);
    u_feeder2.load(folder);
    u_feeder3.load(folder);
    u_sink.load(folder);
    expected_slots = u_sink.slots_expected();
    $display("tb_bridge: test %s on %s, throttle %0d clocks", test, folder, THROTTLE_CK);

    #(200_000);
    rst_n = 1'b1;
    fork frame_watch(); join_none

    case (test)

      // capture every slot of the case, replay and compare, release each one
      "capture", "full": begin
        bring_up(test == "full");
        start_feeders();
        t_end = $realtime + 1.0e12;
        while (u_sink.complete < expected_slots && $realtime < t_end) begin
          #(50_000_000);
          if (!feeders_done() || u_sink.complete < expected_slots)
            $display("tb_bridge: %0.2f ms, %0d of %0d slots replayed, %0d words, %0d errors", $realtime / 1.0e9,
                     u_sink.complete, expected_slots, u_sink.words, sink_errors());
          if (feeders_done() && t_end > $realtime + 10.0e9) t_end = $realtime + 10.0e9;
        end
        #(100_000_000);
        read_counters();
        check(u_sink.complete == expected_slots && sink_errors() == 0,
              $sformatf("%0d of %0d slots replayed and every word matches the model (%0d words, %0d errors)",
                        u_sink.complete, expected_slots, u_sink.words, sink_errors()));
        check(u_sink.header_errors == 0 && damaged == 32'(u_sink.damaged_expected()),
              $sformatf("every slot header matches the model, gap and damaged flags included (%0d differ, SLOTS_DAMAGED %0d)",
                        u_sink.header_errors, damaged));
        check(stored == 32'(expected_slots) && replayed == 32'(expected_slots) &&
              released_count == 32'(expected_slots) && status[8:0] == 9'd0,
              "SLOTS_STORED, SLOTS_REPLAYED and SLOTS_RELEASED count every slot and the ring is empty");
        if (window_count > 0) begin
          $display("tb_bridge: %0d frame windows, %0.1f %% of SDRAM cycles carried data, lowest window %0.1f %%",
                   window_count, 100.0 * real'(window_beats) / real'(window_cycles), window_efficiency_min);
          $display("tb_bridge: longest stall of the core inside a slot %0d cycles (%0.1f us)", stall_max_slot,
                   real'(stall_max_slot) * 0.02);
          // The core has 0.357 ms of slack per processed slot (17,850 cycles).
          check(stall_max_slot < 17850 && window_count >= 2,
                $sformatf("core stalls at most %0d cycles inside a slot while the lanes deliver frames (budget 17,850)",
                          stall_max_slot));
        end
        common_checks();

        // a release outside the occupied range is counted and ignored
        u_release.release_slot(9'd300);
        #(20_000_000);
        read_register(16'h1028, value);
        read_register(16'h1008, status);
        check(value == errors + 1 && status[8:0] == 9'd0 && u_release.sent == released + 1,
              $sformatf("release of entry 300 with the ring empty: RELEASE_ERRORS %0d, in use %0d", value,
                        status[8:0]));
      end

      // release the entry of a read burst between its ACTIVE and its READ
      "release_before_column": begin
        auto_release = 1'b0;
        direct_release = 1'b1;
        u_sink.full_pace = 1'b1;
        configure(32'h7, 32'd341);
        start_feeders();
        while (!feeders_done()) #(20_000_000);
        #(20_000_000);
        read_register(16'h100C, stored);
        $display("tb_bridge: %0d slots stored with replay off, replay on at %0.1f us", stored, $realtime / 1.0e6);
        write_register(16'h1000, 32'hB);
        release_sweep(expected_slots - 1);
        t_end = $realtime + 1.0e9;
        while (u_sink.copies(expected_slots - 1, 1'b1) == 0 && $realtime < t_end) #(1_000_000);
        release_now(9'(expected_slots - 1), t_rise, t_ack);
        check_sweep("release_before_column");
        check(sweep_hits > 0 && sweep_step_errors == 0,
              $sformatf("release steps wait for the READ (%0d of %0d releases sampled between ACTIVE and READ, %0d steps early)",
                        sweep_hits, trial_rise.size(), sweep_step_errors));
        check(sweep_word_errors == 0,
              $sformatf("every read burst of a released entry has its READ and pushes 64 words (%0d entries differ)",
                        sweep_word_errors));
        check(sweep_boundary_errors == 0 && sweep_next_errors == 0,
              $sformatf("replay of a released entry stops at a burst boundary and goes on with the next entry (%0d read on, %0d not next)",
                        sweep_boundary_errors, sweep_next_errors));
        check(sweep_start_errors == 0,
              $sformatf("no read starts while a release is in progress (%0d reads started)", sweep_start_errors));
        report_sink();
        check(u_sink.errors == 0 && u_sink.stray == 0 && u_sink.header_errors == 0,
              $sformatf("replayed words and headers match their slots (%0d errors, %0d stray)", u_sink.errors,
                        u_sink.stray));
        finish_ring(expected_slots);
      end

      // release entries outside the occupied range, before and after replay
      "release_range": begin
        hold_index = 0;
        configure(32'h7, 32'd341);
        start_feeders();
        while (!feeders_done()) #(20_000_000);
        #(20_000_000);
        read_counters();
        range_errors = errors;
        range_ok = stored == 32'(expected_slots) && status[8:0] == 9'(expected_slots);

        // a stored entry that was never replayed
        release_through_link(9'd2);
        read_counters();
        range_ok &= errors == range_errors + 1 && released_count == 0 && status[8:0] == 9'(expected_slots);

        // replay every slot with its releases held, then free entries and indices past the ring
        write_register(16'h1000, 32'hB);
        t_end = $realtime + 1.0e9;
        while (!none_lost() && $realtime < t_end) #(5_000_000);
        foreach (range_indices[i]) release_through_link(9'(range_indices[i]));
        read_counters();
        $display("tb_bridge: %0d releases out of range, RELEASE_ERRORS %0d, SLOTS_RELEASED %0d, in use %0d",
                 range_indices.size() + 1, errors - range_errors, released_count, status[8:0]);
        check(range_ok && errors == range_errors + 32'(range_indices.size()) + 1 && released_count == 0 &&
              status[8:0] == 9'(expected_slots),
              $sformatf("releases of a stored entry never replayed, a free entry and 341 to 511 ignored and counted (RELEASE_ERRORS %0d, in use %0d)",
                        errors - range_errors, status[8:0]));
        hold_index = -1;
        check(none_lost() && u_sink.complete == expected_slots && u_sink.errors == 0 && u_sink.stray == 0 &&
              u_sink.header_errors == 0,
              $sformatf("ring unchanged, every slot replayed whole once (%0d of %0d, %0d errors)", u_sink.complete,
                        expected_slots, u_sink.errors));
        finish_ring(expected_slots);
        check(errors == range_errors + 32'(range_indices.size()) + 1,
              $sformatf("the held releases all in range (RELEASE_ERRORS %0d at the end)", errors - range_errors));
      end

      // release an entry while its regions are read, at the core's own pace
      "release_under_replay": begin
        auto_release = 1'b0;
        configure(32'hF, 32'd341);
        start_feeders();
        targets = {4, 9, 14};
        for (int k = 0; k < expected_slots; k++) begin
          if (is_target(k + 1)) begin
            // The bridge reads ahead of the core, so entry k + 1 is already
            // being read while the core takes slot k.
            k++;
            t_end = $realtime + 0.3e9;
            while (u_monitor.reads_of(k, 1'b0) + u_monitor.reads_of(k, 1'b1) == 0 && $realtime < t_end)
              @(negedge clk_sdram);
            acks_before = u_monitor.ack_cycle.size();
            bursts_at_release.push_back(u_monitor.reads_of(k, 1'b0) + u_monitor.reads_of(k, 1'b1));
            release_through_link(9'(k));
            target_ack.push_back(u_monitor.ack_cycle.size() > acks_before ? u_monitor.ack_cycle[acks_before] : -1);
            $display("tb_bridge: entry %0d released after %0d of its 24 read bursts", k,
                     bursts_at_release[bursts_at_release.size() - 1]);
          end else begin
            t_end = $realtime + 0.3e9;
            while (u_sink.copies(k, 1'b1) == 0 && $realtime < t_end) #(1_000_000);
            release_through_link(9'(k));
          end
        end
        report_sink();
        cut_errors = 0;
        order_errors = 0;
        boundary_errors = 0;
        foreach (targets[i]) begin
          header_index = u_monitor.last_header_of(targets[i]);
          last_burst = -1;
          foreach (u_monitor.burst_entry[j])
            if (u_monitor.burst_entry[j] == targets[i]) last_burst = u_monitor.burst_active[j];
          if (header_index < 0 || header_index + 1 >= u_monitor.header_h0.size() ||
              int'(u_monitor.header_h0[header_index + 1][31:23]) != targets[i] + 1)
            order_errors++;
          if (header_index < 0 || u_monitor.header_words[header_index] % 64 != 0 || u_monitor.header_words[header_index] >= 8 * 12 * 16 ||
              target_ack[i] < 0 || last_burst > target_ack[i] + 1)
            boundary_errors++;
          if (u_sink.copies(targets[i], 1'b0) != 1 || u_sink.copies(targets[i], 1'b1) != 0 ||
              bursts_at_release[i] < 1 || bursts_at_release[i] >= 24)
            cut_errors++;
          $display("tb_bridge: entry %0d: %0d words pushed, last ACTIVE %0d, release done %0d, next header entry %0d",
                   targets[i], header_index < 0 ? -1 : u_monitor.header_words[header_index], last_burst, target_ack[i],
                   header_index < 0 || header_index + 1 >= u_monitor.header_h0.size() ? -1 : int'(u_monitor.header_h0[header_index + 1][31:23]));
        end
        check(order_errors == 0, $sformatf("replay moves to the next entry after each release (%0d of %0d differ)",
                                           order_errors, targets.size()));
        check(boundary_errors == 0, $sformatf("no read of a released entry after the release, cut at a burst boundary (%0d differ)",
                                              boundary_errors));
        check(cut_errors == 0, $sformatf("the core takes each released slot once, cut short (%0d differ)", cut_errors));
        check(u_sink.errors == 0 && u_sink.stray == 0 && u_sink.header_errors == 0 &&
              u_sink.complete == expected_slots - targets.size(),
              $sformatf("no word of a cut slot follows the next header, other slots whole (%0d whole, %0d errors, %0d stray)",
                        u_sink.complete, u_sink.errors, u_sink.stray));
        finish_ring(expected_slots);
      end

      // reset the core in the cycle between H0 and H1 of one slot
      "reset_in_header": begin
        release_delay_us = 2;
        configure(32'hF, 32'd341);
        start_feeders();
        target_entry = 6;
        forever begin
          @(negedge clk_sdram);
          if (rp_valid && rp_ready && rp_data[32] && !u_monitor.expect_h1 && int'(rp_data[31:23]) == target_entry) break;
        end
        // H0 moves at the next edge, the reset level is seen at the one after
        @(negedge clk_sdram);
        core_force = 1'b1;
        core_hold = 1'b1;
        @(negedge clk_sdram);
        @(negedge clk_sdram);
        $display("tb_bridge: core reset level raised at %0.3f us after H0 of entry %0d, H1 %s", $realtime / 1.0e6,
                 target_entry, u_monitor.expect_h1 ? "not pushed" : "pushed in the same cycle");
        #(2_000_000);
        core_hold = 1'b0;
        #(200_000);
        core_force = 1'b0;
        wait_all_whole(3000.0);
        #(100_000_000);
        report_sink();
        check(u_sink.copies(target_entry, 1'b1) == 1 && replayed_flag_of(target_entry) == 1,
              $sformatf("slot of entry %0d replayed whole with the replayed flag after the reset (flag %0d)",
                        target_entry, replayed_flag_of(target_entry)));
        check(none_lost() && u_sink.errors == 0 && u_sink.stray == 0 && u_sink.header_errors == 0,
              $sformatf("no slot lost and every replayed word matches (%0d errors, %0d stray)", u_sink.errors,
                        u_sink.stray));
        finish_ring(expected_slots);
      end

      // hold the release of slot k over a core reset, then deliver both
      "stale_release": begin
        release_delay_us = 2;
        target_entry = 5;
        hold_index = target_entry;
        configure(32'hF, 32'd341);
        start_feeders();
        t_end = $realtime + 2.0e9;
        while (u_sink.copies(target_entry, 1'b1) == 0 && $realtime < t_end) #(100_000);
        #(1_000_000);
        read_register(16'h1028, errors);
        $display("tb_bridge: slot of entry %0d taken, its release held, core reset at %0.3f us", target_entry,
                 $realtime / 1.0e6);
        core_hold = 1'b1;
        #(2_000_000);
        core_hold = 1'b0;
        t_end = $realtime + 2.0e9;
        while (u_sink.copies(target_entry, 1'b1) < 2 && $realtime < t_end) #(100_000);
        $display("tb_bridge: slot of entry %0d taken again at %0.3f us, both releases delivered", target_entry,
                 $realtime / 1.0e6);
        hold_index = -1;
        wait_all_whole(3000.0);
        #(100_000_000);
        report_sink();
        read_register(16'h1028, value);
        check(value == errors + 1,
              $sformatf("the second release of entry %0d is counted in RELEASE_ERRORS (%0d, before %0d)", target_entry,
                        value, errors));
        check(u_sink.copies(target_entry, 1'b1) == 2 && replayed_flag_of(target_entry) == 1 &&
              first_flag_of(target_entry) == 0,
              $sformatf("slot of entry %0d taken twice, replayed flag only on the second (%0d copies)", target_entry,
                        u_sink.copies(target_entry, 1'b1)));
        check(none_lost() && u_sink.errors == 0 && u_sink.stray == 0 && u_sink.header_errors == 0,
              $sformatf("no slot lost and every replayed word matches (%0d errors, %0d stray)", u_sink.errors,
                        u_sink.stray));
        finish_ring(expected_slots);
      end

      // fill all 341 entries, then two more slots arrive
      "ring_full": begin
        auto_release = 1'b0;
        configure(32'hF, 32'd341);
        start_feeders();
        // arm the second burst once the first has ended
        do begin
          #(2_000_000);
          read_register(16'h1008, status);
        end while (status[16] || status[8:0] < 9'd340);
        write_register(16'h1004, 32'd3);
        write_register(16'h1000, 32'hF);
        $display("tb_bridge: first burst ended at %0.1f us with %0d entries in use, second burst armed",
                 $realtime / 1.0e6, status[8:0]);
        do begin
          #(2_000_000);
          read_register(16'h1018, dropped);
        end while (dropped < 2 && !feeders_done());
        read_register(16'h1008, status);
        read_register(16'h100C, stored);
        $display("tb_bridge: %0d dropped, %0d stored, %0d in use, ring full %0d at %0.1f us", dropped, stored,
                 status[8:0], status[17], $realtime / 1.0e6);
        check(dropped == 32'd2 && stored == 32'd341 && status[8:0] == 9'd341 && status[17],
              $sformatf("both slots dropped and counted with all 341 entries in use (SLOTS_DROPPED %0d, SLOTS_STORED %0d, in use %0d)",
                        dropped, stored, status[8:0]));
        release_through_link(9'd340);
        wait_slots_replayed(expected_slots, 2000.0);
        #(20_000_000);
        report_sink();
        check(u_sink.complete == expected_slots && u_sink.errors == 0 && u_sink.stray == 0 &&
              u_sink.header_errors == 0,
              $sformatf("next stored slot has the gap flag, H1 %h, every slot whole (%0d of %0d, %0d header errors)",
                        u_sink.slot_h1[expected_slots - 1], u_sink.complete, expected_slots, u_sink.header_errors));
        release_through_link(9'd0);
        finish_ring(expected_slots);
      end

      // arm a burst half way through a streamed frame of an odd slot
      "stream_to_burst": begin
        configure(32'h9, 32'd4);
        start_feeders();
        forever begin
          @(negedge clk_sdram);
          if (lane_valid[0] && lane_ready[0] && lane_data[33:32] == 2'd1 && lane_data[23:12] == 12'd5) break;
        end
        #(11_000_000);
        write_register(16'h1000, 32'hF);
        $display("tb_bridge: burst of 4 armed at %0.2f us, lane 0 has sent %0d words of slot 5", $realtime / 1.0e6,
                 u_feeder0.next - u_feeder0.sof_of(12'd5));
        wait_slots_replayed(expected_slots, 2000.0);
        #(100_000_000);
        report_sink();
        read_register(16'h1008, status);
        check(u_sink.complete == expected_slots && u_sink.got_slot.size() == expected_slots && u_sink.errors == 0 &&
              u_sink.stray == 0 && u_sink.header_errors == 0,
              $sformatf("slot 5 finished in streaming mode, burst stored slots 6 to 9 (%0d headers, %0d whole, %0d expected)",
                        u_sink.got_slot.size(), u_sink.complete, expected_slots));
        check(!status[16], "burst over after BURST_LENGTH slots");
        finish_ring(expected_slots);
      end

      // one lane sends no frame in one slot
      "lane_missing": begin
        configure(32'hF, 32'd341);
        // The missing lane's regions hold whatever the SDRAM had there.
        missing_index = 3;
        u_sink.skip_slot = '{missing_index, missing_index};
        u_sink.skip_first = '{2 * 192, 6 * 192};
        u_sink.skip_count = '{192, 192};
        start_feeders();
        wait_slots_replayed(expected_slots, 2000.0);
        #(100_000_000);
        report_sink();
        header_index = u_monitor.last_header_of(missing_index);
        t_rise = u_monitor.sof_seen(2, int'(u_sink.slot_number(missing_index + 1)));
        $display("tb_bridge: lane 2 SOF of the next slot at the bridge in cycle %0d, H0 of entry %0d pushed in cycle %0d",
                 t_rise, missing_index, header_index < 0 ? -1 : u_monitor.header_cycle[header_index]);
        check(header_index >= 0 && t_rise >= 0 && u_monitor.header_cycle[header_index] >= t_rise &&
              u_monitor.header_cycle[header_index] < t_rise + 2000,
              "slot closes at the missing lane's next SOF");
        check(header_index >= 0 && u_monitor.header_h0[header_index][20] &&
              u_monitor.header_h0[header_index][19:8] == u_sink.slot_number(missing_index),
              $sformatf("slot without lane 2 stored with the damaged flag (H0 %h)",
                        header_index < 0 ? 32'h0 : u_monitor.header_h0[header_index]));
        read_counters();
        check(u_sink.complete == expected_slots && u_sink.errors == 0 && u_sink.stray == 0 &&
              u_sink.header_errors == 0 && damaged == 32'd1,
              $sformatf("the slots after it stored whole and undamaged (%0d of %0d whole, %0d headers and %0d entries in all differ, SLOTS_DAMAGED %0d)",
                        u_sink.complete, expected_slots, u_sink.header_errors, u_sink.errors, damaged));
        finish_ring(expected_slots);
      end

      // lane 1's last frame ends 30 data blocks short, then only idle blocks
      "short_frame": begin
        configure(32'hF, 32'd341);
        // The words that lane 1 did not send keep what the SDRAM had there.
        u_sink.skip_slot = '{3};
        u_sink.skip_first = '{5 * 264 + 234};
        u_sink.skip_count = '{30};
        start_feeders();
        while (!feeders_done()) #(100_000);
        t_rise = u_monitor.cycle;
        stored = '0;
        while (stored != 32'(expected_slots) && u_monitor.cycle < t_rise + 2860) begin
          #(200_000);
          read_register(16'h100C, stored);
        end
        $display("tb_bridge: last entry sent in cycle %0d, SLOTS_STORED %0d of %0d in cycle %0d", t_rise, stored,
                 expected_slots, u_monitor.cycle);
        check(stored == 32'(expected_slots) && u_monitor.cycle < t_rise + 715,
              $sformatf("slot 43 stored %0d cycles after the last entry, with no SOF behind it", u_monitor.cycle - t_rise));
        wait_slots_replayed(expected_slots, 2000.0);
        #(100_000_000);
        report_sink();
        header_index = u_monitor.last_header_of(3);
        check(header_index >= 0 && u_monitor.header_h0[header_index][20] &&
              u_monitor.header_h0[header_index][19:8] == 12'd43,
              $sformatf("slot 43 stored with the damaged flag (H0 %h)",
                        header_index < 0 ? 32'h0 : u_monitor.header_h0[header_index]));
        read_counters();
        check(u_sink.complete == expected_slots && u_sink.errors == 0 && u_sink.stray == 0 &&
              u_sink.header_errors == 0 && damaged == 32'd1,
              $sformatf("lane 1's words and every other slot match (%0d of %0d whole, %0d headers and %0d entries differ, SLOTS_DAMAGED %0d)",
                        u_sink.complete, expected_slots, u_sink.header_errors, u_sink.errors, damaged));
        finish_ring(expected_slots);
      end

      // stop the radio clock half way through a stored frame
      "radio_loss_mid_slot": begin
        configure(32'hF, 32'd341);
        start_feeders();
        loss_sof = u_feeder0.sof_of(12'd4);
        while (u_feeder0.next < loss_sof + 12 * 16) #(100_000);
        fh_stop = 1'b1;
        $display("tb_bridge: radio clock stopped at %0.2f us in slot 4", $realtime / 1.0e6);
        #(448_000);
        fh_clock_lost = 1'b1;
        fh_hold = 1'b1;
        #(20_000_000);
        u_feeder0.skip_to_next_sof();
        u_feeder1.skip_to_next_sof();
        u_feeder2.skip_to_next_sof();
        u_feeder3.skip_to_next_sof();
        fh_stop = 1'b0;
        #(5_000_000);
        fh_hold = 1'b0;
        fh_clock_lost = 1'b0;
        $display("tb_bridge: radio clock back, lanes restart at slot 7 at %0.2f us", $realtime / 1.0e6);
        u_sink.skip_slot = '{4};
        u_sink.skip_first = '{0};
        u_sink.skip_count = '{8 * 192};
        wait_slots_replayed(expected_slots, 2000.0);
        #(100_000_000);
        report_sink();
        read_counters();
        check(u_sink.complete == expected_slots && u_sink.got_slot.size() == expected_slots &&
              u_sink.header_errors == 0 && damaged == 32'd1,
              $sformatf("slot 4 stored damaged, slot 7 carries the gap from 5, count 2 (%0d header errors, SLOTS_DAMAGED %0d)",
                        u_sink.header_errors, damaged));
        check(u_sink.errors == 0 && u_sink.stray == 0,
              $sformatf("every other slot matches (%0d errors, %0d stray)", u_sink.errors, u_sink.stray));
        finish_ring(expected_slots);
      end

      // lane 1's SOF of slot 102 arrives after the EOF of the other lanes
      "late_sof": begin
        configure(32'hF, 32'd341);
        header_index = expected_index(12'd102, 1'b0);
        target_entry = expected_index(12'd102, 1'b1);

        // The first copy lacks lane 1, the second has only lane 1.
        skip_lanes(header_index, 4'b0010, 16);
        skip_lanes(target_entry, 4'b1101, 16);
        start_feeders();
        wait_slots_replayed(expected_slots, 3000.0);
        #(100_000_000);
        report_sink();
        read_counters();
        t_rise = u_monitor.sof_seen(1, 102);
        t_ack = u_monitor.sof_seen(0, 103);
        $display("tb_bridge: lane 1 SOF of slot 102 at the bridge in cycle %0d, lane 0 SOF of slot 103 in cycle %0d",
                 t_rise, t_ack);
        $display("tb_bridge: slots closed in cycles %p", stored_cycle);
        check(header_index >= 0 && target_entry == header_index + 1 && stored_cycle.size() == expected_slots &&
              t_rise > u_monitor.sof_seen(0, 102) && stored_cycle[header_index] >= t_rise &&
              stored_cycle[header_index] < t_rise + 2000,
              "slot 102 closes at lane 1's late SOF");
        check(target_entry >= 0 && stored_cycle.size() == expected_slots && t_ack >= 0 &&
              stored_cycle[target_entry] >= t_ack && stored_cycle[target_entry] < t_ack + 2000,
              "the second slot 102 closes at lane 0's SOF of slot 103");
        check(u_sink.complete == expected_slots && u_sink.got_slot.size() == expected_slots &&
              u_sink.header_errors == 0 && damaged == 32'd2,
              $sformatf("slot 102 stored twice, both damaged, the second with a gap of 4,095 from 103 (%0d header errors, SLOTS_DAMAGED %0d)",
                        u_sink.header_errors, damaged));
        check(u_sink.errors == 0 && u_sink.stray == 0,
              $sformatf("lanes 0, 2 and 3 in the first copy, lane 1 in the second and every other slot match (%0d errors, %0d stray)",
                        u_sink.errors, u_sink.stray));
        finish_ring(expected_slots);
      end

      // reset clk_fh while lane 1 has not yet joined slot 303
      "fh_reset_unjoined": begin
        configure(32'hF, 32'd341);
        target_entry = expected_index(12'd303, 1'b0);
        u_sink.skip_slot = '{target_entry};
        u_sink.skip_first = '{0};
        u_sink.skip_count = '{8 * 192};
        start_feeders();
        loss_sof = u_feeder0.sof_of(12'd303);
        while (u_feeder0.next < loss_sof + 12) #(100_000);
        missing_index = u_feeder1.next - u_feeder1.sof_of(12'd303);
        fh_hold = 1'b1;
        t_rise = u_monitor.cycle;
        $display("tb_bridge: clk_fh reset at %0.2f us, lane 0 has sent %0d entries of slot 303, lane 1 %0s",
                 $realtime / 1.0e6, u_feeder0.next - loss_sof, missing_index <= 0 ? "none" : "some");
        #(20_000_000);
        u_feeder0.skip_to_slot(12'd304);
        u_feeder1.skip_to_slot(12'd304);
        u_feeder2.skip_to_slot(12'd304);
        u_feeder3.skip_to_slot(12'd304);
        fh_hold = 1'b0;
        t_ack = u_monitor.cycle;
        $display("tb_bridge: clk_fh reset released at %0.2f us, lanes restart at slot 304", $realtime / 1.0e6);
        wait_slots_replayed(expected_slots, 2000.0);
        #(100_000_000);
        report_sink();
        read_counters();
        $display("tb_bridge: slots closed in cycles %p", stored_cycle);
        check(missing_index <= 0 && target_entry >= 0 && stored_cycle.size() == expected_slots &&
              stored_cycle[target_entry] > t_rise && stored_cycle[target_entry] < t_ack,
              "slot 303 closes while clk_fh is held in reset, before lane 1 joined");
        check(u_sink.complete == expected_slots && u_sink.got_slot.size() == expected_slots &&
              u_sink.header_errors == 0 && damaged == 32'd1,
              $sformatf("slot 303 stored damaged, slot 304 without damage or gap (%0d header errors, SLOTS_DAMAGED %0d)",
                        u_sink.header_errors, damaged));
        check(u_sink.errors == 0 && u_sink.stray == 0,
              $sformatf("slot 304 whole and every other slot matches (%0d errors, %0d stray)", u_sink.errors,
                        u_sink.stray));
        finish_ring(expected_slots);
      end

      // the refresh interval register, saturated above 2,047
      "refresh_register": begin
        configure(32'h0, 32'd250);
        read_register(16'h102C, value);
        refresh_spacing(refresh_seen);
        $display("tb_bridge: REFRESH_INTERVAL after reset %0d, AUTO REFRESH every %0.1f cycles", value, refresh_seen);
        check(value == 32'd2000 && refresh_seen >= 1999.0 && refresh_seen <= 2001.0,
              "REFRESH_INTERVAL is 2,000 after reset and refreshes every 2,000 cycles");
        refresh_case(32'd100, 32'd100);
        refresh_case(32'd2047, 32'd2047);
        refresh_case(32'd2500, 32'd2047);
        refresh_case(32'd2048, 32'd2047);
        refresh_case(32'hFFFF_F000, 32'd2047);
        refresh_case(32'd1, 32'd1);
        write_register(16'h102C, 32'd0);
        read_register(16'h102C, value);
        refresh_spacing(refresh_zero);
        $display("tb_bridge: REFRESH_INTERVAL written 0, reads %0d, AUTO REFRESH every %0.1f cycles", value,
                 refresh_zero);
        check(value == 32'd0 && refresh_zero > 0.0 && refresh_zero == refresh_seen,
              "REFRESH_INTERVAL 0 refreshes as often as 1");
        refresh_case(32'd2000, 32'd2000);
        common_checks();
      end

      default: $fatal(1, "tb_bridge: unknown test %s", test);
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_bridge failed");
    $finish;
  end

endmodule
