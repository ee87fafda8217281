// Speed bridge testbench

`timescale 1ps/1ps

module tb_bridge #(
  parameter int     THROTTLE_CK = 0,
  parameter longint READ_AC_PS  = 10000,
  parameter longint READ_OH_PS  = 7000
);

  localparam longint SDRAM_PS = 7000;
  localparam longint CORE_PS  = 20000;
  localparam longint RPT_PS   = 6667;

  // run settings, from plusargs
  string  folder;
  string  test;
  real    fh_ppm;
  int     release_delay_us;

  // clocks
  logic clk_sdram, clk_sdram_rd, sd_clk, clk_fh, clk_core, clk_rpt;
  real  fh_half_ps;

  initial begin
    clk_sdram = 1'b0;
    forever #(SDRAM_PS / 2) clk_sdram = ~clk_sdram;
  end

  // capture phase 14/32 and SDRAM clock 23/32 of a period after clk_sdram
  initial begin
    clk_sdram_rd = 1'b0;
    #(SDRAM_PS * 14 / 32);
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
      clk_fh = ~clk_fh;
    end
  end

  initial begin
    clk_core = 1'b0;
    #(3100);
    forever #(CORE_PS / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_rpt = 1'b0;
    #(2200);
    forever #(RPT_PS / 2) clk_rpt = ~clk_rpt;
  end

  // resets, each released on its own clock
  logic rst_n, core_hold;
  logic rst_sdram_n, rst_fh_n, rst_core_n, rst_rpt_n;

  lib_reset_sync u_sdram_reset (.clk(clk_sdram), .arst_n(rst_n), .rst_n(rst_sdram_n));
  lib_reset_sync u_fh_reset (.clk(clk_fh), .arst_n(rst_n), .rst_n(rst_fh_n));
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_fifo
    lib_async_fifo #(.W(34), .AW(9)) u_fifo (
      .wr_clk(clk_fh), .wr_rst_n(rst_fh_n), .wr_valid(feed_valid[lane]), .wr_ready(fifo_wr_ready[lane]),
      .wr_data({feed_kind[2 * lane +: 2], feed_data[32 * lane +: 32]}), .wr_count(),
      .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_valid(lane_valid[lane]), .rd_ready(lane_ready[lane]),
      .rd_data(lane_data[34 * lane +: 34]), .rd_count(lane_count[10 * lane +: 10]));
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
    .wr_count(rp_count),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_valid(core_valid), .rd_ready(core_ready), .rd_data(core_entry),
    .rd_count());

  replay_sink u_sink (.clk(clk_core), .rst_n(rst_core_n), .valid(core_valid), .ready(core_ready), .entry(core_entry));

  // core reset level into clk_sdram
  logic core_in_reset;
  lib_sync2 #(.W(1)) u_core_level (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(~rst_core_n), .q(core_in_reset));

  // slot release from the report link
  logic       rel_req, rel_ack;
  logic [8:0] rel_index;
  release_driver u_release (.clk(clk_rpt), .rst_n(rst_rpt_n), .rel_req, .rel_index, .rel_ack);

  // register port
  logic        reg_req, reg_we, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  // bridge and SDRAM
  logic        fh_clock_lost;
  wire         sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [12:0] sd_a;
  wire  [31:0] sd_dq;
  wire  [3:0]  sd_dqm;

  bridge_top u_bridge (
    .clk_sdram, .clk_sdram_rd, .rst_n(rst_sdram_n),
    .lane_valid, .lane_ready, .lane_data, .lane_count,
    .rp_valid, .rp_ready, .rp_data, .rp_count,
    .core_in_reset, .fh_clock_lost,
    .rel_req, .rel_index, .rel_ack,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm);

  // Fold the board's round trip into the read data timing: output delay,
  // traces and input buffer (6.0 ns) less the capture clock's insertion
  // (1.5 ns) are added to tAC and tOH, as in the specification's SDRAM budget.
  sdram_model #(.T_AC_PS(READ_AC_PS), .T_OH_PS(READ_OH_PS), .THROTTLE_CK(longint'(THROTTLE_CK))) u_sdram (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a(sd_a[11:0]), .sd_dq, .sd_dqm);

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
  bit auto_release;
  int released;
  always @(posedge clk_core) begin : releaser
    logic [31:0] h0;
    if (auto_release && released < u_sink.complete) begin
      h0 = u_sink.slot_h0[u_sink.got_slot[released]];
      fork
        begin
          #(longint'(release_delay_us) * 1_000_000);
          u_release.release_slot(h0[31:23]);
        end
      join_none
      released++;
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
        if (int'(lane_count[10 * lane +: 10]) > lane_fill_max) lane_fill_max = int'(lane_count[10 * lane +: 10]);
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

  int expected_slots;
  real t_end;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fh_clock_lost = 1'b0;
    core_hold = 1'b0;
    rst_n = 1'b0;
    auto_release = 1'b1;
    released = 0;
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

      default: $fatal(1, "tb_bridge: unknown test %s", test);
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_bridge failed");
    $finish;
  end

endmodule
