// Fronthaul receiver testbench

`timescale 1ps/1ps

module tb_fh;

  localparam real    SLOT_PS     = 500.0e6;
  localparam longint SDRAM_PS    = 7000;
  localparam real    RELOCK_SLOTS_MAX = 20.0;

  // run settings, from plusargs
  string  folder;
  real    ppm;
  int     gap_block;
  real    gap_slots;
  real    run_slots;
  int     crc_lane;

  // clocks and resets
  logic clk_sdram;
  logic rst_n;

  initial begin
    clk_sdram = 1'b0;
    forever #(SDRAM_PS / 2) clk_sdram = ~clk_sdram;
  end

  // radio
  logic       fh_clk_p, fh_clk_n;
  logic [3:0] fh_data_p, fh_data_n;

  radio_model #(.DIR(""), .REPEAT(1'b1), .START_PS(20_000_000)) u_radio (
    .fh_clk_p, .fh_clk_n, .fh_data_p, .fh_data_n);

  // receiver clocks, receiver and its control
  logic         eclk_fh, clk_fh, rst_fh_n, fh_toggle;
  logic         eclk_stop, div_rst, fh_reset_req, fh_clock_lost;
  logic [3:0]   lane_valid;
  logic [7:0]   lane_kind;
  logic [127:0] lane_data;
  logic         running;
  logic [3:0]   block_lock, eye_trained;
  logic [27:0]  delay_tap;
  logic [63:0]  crc_errors_gray, header_errors_gray;

  fh_clocking u_clocking (
    .fh_clk_p, .fh_clk_n, .arst_n(rst_n), .fh_arst_n(rst_n & ~fh_reset_req),
    .eclk_stop, .div_rst, .eclk_fh, .clk_fh, .rst_fh_n, .fh_toggle);

  // The gearing is reset with the divider, as in the ECP5 restart sequence.
  fh_rx u_rx (
    .clk_fh, .rst_fh_n, .eclk_fh, .iddr_rst(div_rst),
    .fh_data_p, .fh_data_n,
    .lane_valid, .lane_kind, .lane_data, .lane_ready(4'hF),
    .running, .block_lock, .eye_trained, .delay_tap, .crc_errors_gray, .header_errors_gray);

  logic        reg_req, reg_we, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  rx_ctrl u_ctrl (
    .clk_sdram, .rst_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .fh_toggle, .fh_running(running), .fh_block_lock(block_lock), .fh_eye_trained(eye_trained),
    .fh_delay_tap(delay_tap), .fh_crc_errors_gray(crc_errors_gray),
    .fh_header_errors_gray(header_errors_gray),
    .eclk_stop, .div_rst, .fh_reset_req, .fh_clock_lost);

  // lane output checkers
  lane_monitor #(.LANE(0)) u_monitor0 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(lane_valid[0]),
    .lane_kind(lane_kind[1:0]), .lane_data(lane_data[31:0]));
  lane_monitor #(.LANE(1)) u_monitor1 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(lane_valid[1]),
    .lane_kind(lane_kind[3:2]), .lane_data(lane_data[63:32]));
  lane_monitor #(.LANE(2)) u_monitor2 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(lane_valid[2]),
    .lane_kind(lane_kind[5:4]), .lane_data(lane_data[95:64]));
  lane_monitor #(.LANE(3)) u_monitor3 (.clk(clk_fh), .rst_n(rst_fh_n), .lane_valid(lane_valid[3]),
    .lane_kind(lane_kind[7:6]), .lane_data(lane_data[127:96]));

  // block lock rule on every lane
  lock_checker #(.NAME("lane 0")) u_lock0 (.clk(clk_fh), .rst_n(rst_fh_n),
    .block_phase(u_rx.u_core.g_lane[0].u_lane.block_phase), .next_header(u_rx.u_core.g_lane[0].u_lane.next_block[35:32]),
    .block_valid(u_rx.u_core.g_lane[0].u_lane.block_valid), .locked(u_rx.u_core.g_lane[0].u_lane.locked),
    .good_count(u_rx.u_core.g_lane[0].u_lane.good_count), .window_count(u_rx.u_core.g_lane[0].u_lane.window_count),
    .bad_count(u_rx.u_core.g_lane[0].u_lane.bad_count));
  lock_checker #(.NAME("lane 1")) u_lock1 (.clk(clk_fh), .rst_n(rst_fh_n),
    .block_phase(u_rx.u_core.g_lane[1].u_lane.block_phase), .next_header(u_rx.u_core.g_lane[1].u_lane.next_block[35:32]),
    .block_valid(u_rx.u_core.g_lane[1].u_lane.block_valid), .locked(u_rx.u_core.g_lane[1].u_lane.locked),
    .good_count(u_rx.u_core.g_lane[1].u_lane.good_count), .window_count(u_rx.u_core.g_lane[1].u_lane.window_count),
    .bad_count(u_rx.u_core.g_lane[1].u_lane.bad_count));
  lock_checker #(.NAME("lane 2")) u_lock2 (.clk(clk_fh), .rst_n(rst_fh_n),
    .block_phase(u_rx.u_core.g_lane[2].u_lane.block_phase), .next_header(u_rx.u_core.g_lane[2].u_lane.next_block[35:32]),
    .block_valid(u_rx.u_core.g_lane[2].u_lane.block_valid), .locked(u_rx.u_core.g_lane[2].u_lane.locked),
    .good_count(u_rx.u_core.g_lane[2].u_lane.good_count), .window_count(u_rx.u_core.g_lane[2].u_lane.window_count),
    .bad_count(u_rx.u_core.g_lane[2].u_lane.bad_count));
  lock_checker #(.NAME("lane 3")) u_lock3 (.clk(clk_fh), .rst_n(rst_fh_n),
    .block_phase(u_rx.u_core.g_lane[3].u_lane.block_phase), .next_header(u_rx.u_core.g_lane[3].u_lane.next_block[35:32]),
    .block_valid(u_rx.u_core.g_lane[3].u_lane.block_valid), .locked(u_rx.u_core.g_lane[3].u_lane.locked),
    .good_count(u_rx.u_core.g_lane[3].u_lane.good_count), .window_count(u_rx.u_core.g_lane[3].u_lane.window_count),
    .bad_count(u_rx.u_core.g_lane[3].u_lane.bad_count));

  // A lane of its own for the header case, fed block by block from the bench
  logic       header_clk;
  logic       header_rst_n;
  logic [3:0] header_q;
  logic       header_block_valid, header_good_flag, header_locked;
  logic       header_trained;
  logic [15:0] header_lane_errors_gray;

  initial begin
    header_clk = 1'b0;
    forever #(6667 / 2) header_clk = ~header_clk;
  end

  fh_lane u_header_lane (
    .clk_fh(header_clk), .rst_n(header_rst_n), .q(header_q), .trained(header_trained),
    .block_valid(header_block_valid), .header_good(header_good_flag), .locked(header_locked),
    .lane_valid(), .lane_kind(), .lane_data(), .lane_ready(1'b1),
    .crc_errors_gray(), .header_errors_gray(header_lane_errors_gray));

  // header errors of the bench's own lane, decoded from Gray
  function automatic int header_lane_errors();
    logic [15:0] count;
    count[15] = header_lane_errors_gray[15];
    for (int i = 14; i >= 0; i--) count[i] = count[i + 1] ^ header_lane_errors_gray[i];
    return int'(count);
  endfunction

  lock_checker #(.NAME("header lane")) u_lock_header (.clk(header_clk), .rst_n(header_rst_n),
    .block_phase(u_header_lane.block_phase), .next_header(u_header_lane.next_block[35:32]),
    .block_valid(header_block_valid), .locked(header_locked), .good_count(u_header_lane.good_count),
    .window_count(u_header_lane.window_count), .bad_count(u_header_lane.bad_count));

  function automatic int lock_violations();
    return u_lock0.violations + u_lock1.violations + u_lock2.violations + u_lock3.violations +
           u_lock_header.violations;
  endfunction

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

  // register read on the local port, driven and sampled on the falling edge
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

  // clock-loss flag raised within a bound of the radio clock stopping
  real lost_time;
  always @(posedge fh_clock_lost) lost_time = $realtime;

  function automatic int frames_good();
    return u_monitor0.frames_good + u_monitor1.frames_good + u_monitor2.frames_good + u_monitor3.frames_good;
  endfunction
  function automatic int frames_wrong();
    return u_monitor0.frames_wrong + u_monitor1.frames_wrong + u_monitor2.frames_wrong + u_monitor3.frames_wrong +
           u_monitor0.unknown_sof + u_monitor1.unknown_sof + u_monitor2.unknown_sof + u_monitor3.unknown_sof +
           u_monitor0.stray + u_monitor1.stray + u_monitor2.stray + u_monitor3.stray;
  endfunction
  function automatic int frames_crc_bad(input int lane);
    case (lane)
      0: return u_monitor0.frames_crc_bad;
      1: return u_monitor1.frames_crc_bad;
      2: return u_monitor2.frames_crc_bad;
      default: return u_monitor3.frames_crc_bad;
    endcase
  endfunction
  // complete frames of one lane, good or with a bad CRC
  function automatic int frames_done(input int lane);
    case (lane)
      0: return u_monitor0.frames_good + u_monitor0.frames_crc_bad;
      1: return u_monitor1.frames_good + u_monitor1.frames_crc_bad;
      2: return u_monitor2.frames_good + u_monitor2.frames_crc_bad;
      default: return u_monitor3.frames_good + u_monitor3.frames_crc_bad;
    endcase
  endfunction
  function automatic int frames_done_least();
    int least;
    least = frames_done(0);
    for (int lane = 1; lane < 4; lane++) if (frames_done(lane) < least) least = frames_done(lane);
    return least;
  endfunction

  function automatic int frames_cut();
    return u_monitor0.frames_cut + u_monitor1.frames_cut + u_monitor2.frames_cut + u_monitor3.frames_cut +
           u_monitor0.aborts + u_monitor1.aborts + u_monitor2.aborts + u_monitor3.aborts;
  endfunction
  function automatic real last_relock();
    real latest;
    latest = u_monitor0.first_good_after;
    if (u_monitor1.first_good_after > latest) latest = u_monitor1.first_good_after;
    if (u_monitor2.first_good_after > latest) latest = u_monitor2.first_good_after;
    if (u_monitor3.first_good_after > latest) latest = u_monitor3.first_good_after;
    if (u_monitor0.first_good_after < 0.0 || u_monitor1.first_good_after < 0.0 ||
        u_monitor2.first_good_after < 0.0 || u_monitor3.first_good_after < 0.0) return -1.0;
    return latest;
  endfunction

  // Send one block, most significant bit first, four bits per cycle with q[0] earliest
  task automatic send_block(input logic [3:0] header, input logic [31:0] payload);
    logic [35:0] block;
    logic [3:0]  nibble;
    block = {header, payload};
    for (int n = 0; n < 9; n++) begin
      nibble = block[35 - 4 * n -: 4];
      @(negedge header_clk);
      header_q = {nibble[0], nibble[1], nibble[2], nibble[3]};
    end
  endtask

  // Feed blocks whose headers the lock must never count, then good ones
  task automatic header_case();
    logic [3:0] bad_headers [$];
    int         locked_blocks;
    bit         reached;
    logic [3:0] unknown;
    int         errors;

    // every invalid header, then unknown and partly unknown ones
    for (int value = 0; value < 16; value++)
      if (value != 9 && value != 6) bad_headers.push_back(4'(value));
    // A two-state simulator turns X and Z into valid headers, so these need four states.
    unknown = 4'bxxxx;
    if ($isunknown(unknown)) begin
      bad_headers.push_back(4'bxxxx);
      bad_headers.push_back(4'bzzzz);
      bad_headers.push_back(4'b1x01);
      bad_headers.push_back(4'b0z10);
      bad_headers.push_back(4'bx00x);
    end else begin
      $display("tb_fh: two-state simulator, unknown headers left to the four-state run");
      unknown = 4'b0000;
    end

    foreach (bad_headers[i]) begin
      header_rst_n = 1'b0;
      header_q = '0;
      repeat (4) @(negedge header_clk);
      header_rst_n = 1'b1;
      reached = 1'b0;
      for (int block = 0; block < 200; block++) begin
        send_block(bad_headers[i], $urandom);
        if (header_locked !== 1'b0) reached = 1'b1;
      end
      check(!reached, $sformatf("no lock on 200 blocks with header %b", bad_headers[i]));
    end

    // good headers must still lock, and unknown ones must then break the lock
    reached = 1'b0;
    for (int block = 0; block < 400 && !reached; block++) begin
      send_block(block % 5 == 0 ? 4'b0110 : 4'b1001, $urandom);
      reached = header_locked === 1'b1;
    end
    check(reached, "lock on good headers");
    locked_blocks = 0;
    for (int block = 0; block < 64 && header_locked === 1'b1; block++) begin
      send_block(block % 2 == 0 ? unknown : 4'b1001, $urandom);
      locked_blocks++;
    end
    check(header_locked === 1'b0, $sformatf("lock lost after %0d blocks, every second header %b", locked_blocks, unknown));

    // Invalid headers count only once the lane has shown 32 valid ones in a
    // row while trained. Unknown headers make the count unknown, so this part
    // runs in two states only.
    if (!$isunknown(unknown)) begin
      repeat (3) send_block(4'b1001, $urandom);
      errors = header_lane_errors();
      check(errors == (locked_blocks + 1) / 2,
            $sformatf("RX_HEADER_ERRORS counts the %0d invalid headers of a proven lane (%0d)",
                      (locked_blocks + 1) / 2, errors));
      // Drive trained with a non-blocking store. Verilator dropped a blocking
      // one here, as no read of it lay between the two stores.
      header_trained <= 1'b0;
      reached = 1'b0;
      for (int block = 0; block < 400 && !reached; block++) begin
        send_block(4'b1001, $urandom);
        reached = header_locked === 1'b1;
      end
      header_trained <= 1'b1;
      send_block(4'b0000, $urandom);
      repeat (31) send_block(4'b1001, $urandom);
      send_block(4'b0000, $urandom);
      repeat (3) send_block(4'b1001, $urandom);
      check(reached && header_locked === 1'b1 && header_lane_errors() == errors,
            $sformatf("no count for invalid headers before 32 valid ones in a row after training (%0d)",
                      header_lane_errors() - errors));
      repeat (32) send_block(4'b1001, $urandom);
      for (int block = 0; block < 8; block++) send_block(block % 2 == 0 ? 4'b0000 : 4'b0110, $urandom);
      repeat (3) send_block(4'b1001, $urandom);
      check(header_locked === 1'b1 && header_lane_errors() == errors + 4,
            $sformatf("4 invalid headers counted once the lane is proven at its tap (%0d)",
                      header_lane_errors() - errors));
    end

    $display("tb_fh: %s", u_lock_header.summary());
    check(lock_violations() == 0, $sformatf("no invalid or unknown header counted toward lock (%0d violations)",
                                            lock_violations()));
  endtask

  // RX_HEADER_ERRORS of the four lanes, lane 0 in the low bits
  task automatic read_header_errors(output logic [127:0] counts);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(16'h1060 + 16'(4 * lane), value);
      counts[32 * lane +: 32] = value;
    end
  endtask

  function automatic string error_list(input logic [127:0] counts);
    return $sformatf("%0d %0d %0d %0d", counts[31:0], counts[63:32], counts[95:64], counts[127:96]);
  endfunction

  logic [31:0]  status, taps, crc_count, relocks_before, relocks_after, losses, relock_register;
  logic [127:0] header_errors;
  int           retrains = 8;
  int           waited;
  int          good_before, wrong_before, cut_before, least_before;
  real         gap_off, gap_on, relock_slots, locked_time;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    lost_time = -1.0;
    rst_n = 1'b0;
    header_rst_n = 1'b0;
    header_q = '0;
    header_trained = 1'b1;
    if ($test$plusargs("headers")) begin
      $display("tb_fh: header case, lock on invalid and unknown sync headers");
      header_case();
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "tb_fh failed");
      $finish;
    end
    if (!$value$plusargs("radio_dir=%s", folder)) $fatal(1, "tb_fh: +radio_dir is required");
    ppm = 0.0;
    if ($value$plusargs("radio_ppm=%f", ppm)) ;
    // the frame of the second pass's slot 0 starts at block 7 x 8,333
    gap_block = 7 * 8333 + 150;
    if ($value$plusargs("gap_block=%d", gap_block)) ;
    gap_slots = 0.6;
    if ($value$plusargs("gap_slots=%f", gap_slots)) ;
    run_slots = 14.0;
    if ($value$plusargs("run_slots=%f", run_slots)) ;
    crc_lane = 1;
    if ($value$plusargs("crc_lane=%d", crc_lane)) ;
    u_monitor0.load(folder);
    u_monitor1.load(folder);
    u_monitor2.load(folder);
    u_monitor3.load(folder);
    gap_off = 20.0e6 + real'(gap_block) * 36.0 * 1666.6667 / (1.0 + ppm * 1.0e-6);
    gap_on = gap_off + gap_slots * SLOT_PS;
    u_radio.clock_gap(longint'(gap_off), longint'(gap_on));
    $display("tb_fh: radio clock off at %0.3f ms, back at %0.3f ms", gap_off / 1.0e9, gap_on / 1.0e9);

    // reset, then let the receiver train and lock on its own
    #(1_000_000);
    @(posedge clk_sdram);
    rst_n <= 1'b1;
    $display("tb_fh: reset released, waiting for lock");
    status = '0;
    while (status[7:0] != 8'hFF && $realtime < 4.0 * SLOT_PS) begin
      #(10_000_000);
      read_register(16'h1044, status);
    end
    locked_time = status[7:0] == 8'hFF ? $realtime : -1.0;
    read_register(16'h1048, taps);
    check(locked_time > 0.0 && status[7:0] == 8'hFF,
          $sformatf("every lane trained and locked after %0.3f ms (RX_STATUS %h, taps %h)",
                    (locked_time - 1.0e6) / 1.0e9, status, taps));

    // A planted fault turns the automatic relock off, as a host could.
    if ($test$plusargs("plant_manual_relock")) begin
      write_register(16'h1040, 32'h1);
      $display("tb_fh: automatic relock turned off");
    end

    // frames at the lane outputs until the clock is removed
    while ($realtime < gap_off - 0.2 * SLOT_PS) begin
      #(SLOT_PS / 10.0);
      $display("tb_fh: %0.2f ms, lock %b, trained %b, good frames %0d %0d %0d %0d, %0d wrong", $realtime / 1.0e9,
               block_lock, eye_trained, u_monitor0.frames_good, u_monitor1.frames_good, u_monitor2.frames_good,
               u_monitor3.frames_good, frames_wrong());
    end
    read_register(16'h1050 + 16'(4 * crc_lane), crc_count);
    check(frames_done_least() >= 4 && frames_wrong() == 0 && frames_cut() == 0,
          $sformatf("frames match the model, %0d %0d %0d %0d complete on lanes 0 to 3 (4 needed each), %0d wrong, %0d cut",
                    frames_done(0), frames_done(1), frames_done(2), frames_done(3), frames_wrong(), frames_cut()));
    check(frames_crc_bad(crc_lane) >= 1 && 32'(frames_crc_bad(crc_lane)) == crc_count &&
          frames_crc_bad(0) + frames_crc_bad(1) + frames_crc_bad(2) + frames_crc_bad(3) == frames_crc_bad(crc_lane),
          $sformatf("corrupted frames on lane %0d: %0d with EOF CRC bad, RX_CRC_ERRORS %0d",
                    crc_lane, frames_crc_bad(crc_lane), crc_count));
    good_before = frames_good();
    least_before = frames_done_least();
    wrong_before = frames_wrong();
    cut_before = frames_cut();
    read_register(16'h1070, relocks_before);

    // radio clock removed mid-frame and returned
    u_monitor0.watch_from(gap_on);
    u_monitor1.watch_from(gap_on);
    u_monitor2.watch_from(gap_on);
    u_monitor3.watch_from(gap_on);
    while ($realtime < gap_on) #(SLOT_PS / 10.0);
    check(lost_time > gap_off && lost_time < gap_off + 2.0e6,
          $sformatf("clock loss flagged %0.2f us after the radio clock stopped", (lost_time - gap_off) / 1.0e6));
    $display("tb_fh: radio clock back, waiting for relock without host action");
    while (last_relock() < 0.0 && $realtime < gap_on + RELOCK_SLOTS_MAX * SLOT_PS) begin
      #(SLOT_PS / 10.0);
      $display("tb_fh: %0.2f ms, RX lock %b, %0d good frames", $realtime / 1.0e9, block_lock, frames_good());
    end
    relock_slots = last_relock() < 0.0 ? -1.0 : (last_relock() - gap_on) / SLOT_PS;
    read_register(16'h1070, relocks_after);
    read_register(16'h1074, losses);
    read_register(16'h1078, relock_register);
    check(relock_slots > 0.0 && relock_slots < RELOCK_SLOTS_MAX && relocks_after == relocks_before + 1,
          $sformatf("good frames on every lane %0.2f slots after the clock returned (limit %0.0f), RX_RELOCKS %0d, RX_RELOCK_TIME %0d",
                    relock_slots, RELOCK_SLOTS_MAX, relocks_after, relock_register));
    check(frames_wrong() == wrong_before && frames_cut() - cut_before == 4 && frames_good() > good_before,
          $sformatf("the frame in progress ends on every lane without an EOF, no wrong frame (%0d wrong, %0d cut, %0d good since)",
                    frames_wrong() - wrong_before, frames_cut() - cut_before, frames_good() - good_before));
    check(losses >= 1, $sformatf("RX_CLOCK_LOSSES counts the loss (%0d)", losses));

    // run on and check that frames keep matching
    while ($realtime < 20.0e6 + run_slots * SLOT_PS) #(SLOT_PS / 10.0);
    check(frames_wrong() == wrong_before && frames_done_least() >= least_before + 3,
          $sformatf("frames keep matching after the relock, %0d %0d %0d %0d complete on lanes 0 to 3",
                    frames_done(0), frames_done(1), frames_done(2), frames_done(3)));

    // The radio sends no invalid header, so no training may leave a header error.
    read_header_errors(header_errors);
    check(header_errors == 0, $sformatf("RX_HEADER_ERRORS %s after the first training and the relock",
                                        error_list(header_errors)));
    if ($value$plusargs("retrains=%d", retrains)) ;
    for (int training = 1; training <= retrains; training++) begin
      write_register(16'h1040, 32'h7);
      waited = 0;
      do begin
        #(2_000_000);
        read_register(16'h1044, status);
        waited++;
      end while (status[7:0] == 8'hFF && waited < 50);
      while (status[7:0] != 8'hFF && $realtime < 20.0e6 + (run_slots + 4.0 * training) * SLOT_PS) begin
        #(10_000_000);
        read_register(16'h1044, status);
      end
      #(50_000_000);
      read_register(16'h1048, taps);
      read_header_errors(header_errors);
      $display("tb_fh: retraining %0d of %0d, RX_STATUS %h, taps %0d %0d %0d %0d, RX_HEADER_ERRORS %s", training,
               retrains, status, taps[6:0], taps[13:7], taps[20:14], taps[27:21], error_list(header_errors));
      if (status[7:0] != 8'hFF) break;
    end
    check(status[7:0] == 8'hFF && header_errors == 0,
          $sformatf("RX_HEADER_ERRORS %s after %0d retrainings on a clean link, RX_STATUS %h",
                    error_list(header_errors), retrains, status));

    $display("tb_fh: %s", u_monitor0.summary());
    $display("tb_fh: %s", u_monitor1.summary());
    $display("tb_fh: %s", u_monitor2.summary());
    $display("tb_fh: %s", u_monitor3.summary());
    $display("tb_fh: %s", u_lock0.summary());
    $display("tb_fh: %s", u_lock1.summary());
    $display("tb_fh: %s", u_lock2.summary());
    $display("tb_fh: %s", u_lock3.summary());
    check(lock_violations() == 0 && u_lock0.refused_hunting > 0 && u_lock0.locks > 0,
          $sformatf("no invalid or unknown header counted toward lock (%0d violations)", lock_violations()));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_fh failed");
    $finish;
  end

endmodule
