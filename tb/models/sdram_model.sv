// SDR SDRAM model, 256 Mbit x32

`timescale 1ps/1ps

module sdram_model #(
  // timing of a 143 MHz CL3 part, in ps unless named _CK
  parameter longint T_CK_PS           = 7000,
  parameter longint T_RCD_PS          = 20000,
  parameter longint T_RP_PS           = 20000,
  parameter longint T_RAS_PS          = 42000,
  parameter longint T_RAS_MAX_PS      = 100_000_000,
  parameter longint T_RC_PS           = 63000,
  parameter longint T_RRD_PS          = 14000,
  parameter longint T_RFC_PS          = 63000,
  parameter longint T_WR_PS           = 14000,
  parameter longint T_MRD_CK          = 2,
  parameter longint T_AC_PS           = 5500,
  parameter longint T_OH_PS           = 2500,
  parameter longint T_IS_PS           = 1500,
  parameter longint T_IH_PS           = 800,
  parameter bit     CHECK_IO_TIMING   = 1'b1,
  // initialisation and refresh
  parameter longint T_INIT_PS         = 100_000_000,
  parameter longint T_REF_WINDOW_PS   = 64'd64_000_000_000,
  parameter int     REFRESH_ROWS      = 4096,
  parameter longint REFRESH_OWED_MAX  = 8,
  // extra clocks on tRCD, tRP, tRC and tRFC
  parameter longint THROTTLE_CK       = 0,
  parameter bit     ROW_WRAP_IS_ERROR = 1'b1
) (
  input  logic        sd_clk,
  input  logic        sd_cke,
  input  logic        sd_cs_n,
  input  logic        sd_ras_n,
  input  logic        sd_cas_n,
  input  logic        sd_we_n,
  input  logic [1:0]  sd_ba,
  input  logic [11:0] sd_a,
  inout  wire  [31:0] sd_dq,
  input  logic [3:0]  sd_dqm
);

  localparam int COLUMNS = 512;
  localparam longint REFRESH_SPAN = 64'(REFRESH_ROWS);

  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_MODE      = 3'b000;
  localparam logic [2:0] CMD_NOP       = 3'b111;

  // storage, keyed by the ring's word address
`ifdef __ICARUS__
  // Icarus has no associative arrays, so it gets a dense array instead.
  logic [31:0] memory [0:(1 << 23) - 1];
  bit          written [0:(1 << 23) - 1];
  function automatic bit stored(input logic [22:0] key);
    return written[key];
  endfunction
  function automatic void store(input logic [22:0] key, input logic [31:0] value);
    memory[key] = value;
    written[key] = 1'b1;
  endfunction
  function automatic logic [31:0] fetch(input logic [22:0] key);
    return memory[key];
  endfunction
`else
  logic [31:0] memory [int unsigned];
  function automatic bit stored(input logic [22:0] key);
    return memory.exists(32'(key)) != 0;
  endfunction
  function automatic void store(input logic [22:0] key, input logic [31:0] value);
    memory[32'(key)] = value;
  endfunction
  function automatic logic [31:0] fetch(input logic [22:0] key);
    return memory[32'(key)];
  endfunction
`endif

  // column A[8:0], bank A[10:9], row A[22:11]
  function automatic logic [22:0] word_address(input logic [1:0] bank, input logic [11:0] row,
                                               input logic [8:0] column);
    return {row, bank, column};
  endfunction

  function automatic logic [31:0] peek(input logic [22:0] address);
    if (!stored(address)) return 32'hxxxxxxxx;
    return fetch(address);
  endfunction

  function automatic void poke(input logic [22:0] address, input logic [31:0] value);
    store(address, value);
  endfunction

  // run-time options
  longint throttle_ck;
  bit     verbose;
  initial begin
    throttle_ck = THROTTLE_CK;
    if ($value$plusargs("sdram_throttle_ck=%d", throttle_ck))
      $display("sdram_model: throttle adds %0d clocks to tRCD, tRP, tRC and tRFC", throttle_ck);
    verbose = $test$plusargs("sdram_verbose") != 0;
  end

  longint t_rcd, t_rp, t_rfc, t_rc, t_refi;
  always_comb begin
    t_rcd  = T_RCD_PS + throttle_ck * T_CK_PS;
    t_rp   = T_RP_PS  + throttle_ck * T_CK_PS;
    t_rfc  = T_RFC_PS + throttle_ck * T_CK_PS;
    t_rc   = T_RC_PS  + throttle_ck * T_CK_PS;
    t_refi = T_REF_WINDOW_PS / REFRESH_SPAN;
  end

  // counters read by the testbenches
  int     violations;
  int     unwritten_reads;
  int     row_wraps;
  longint cycles;
  longint read_beats;
  longint write_beats;
  int     activates;
  int     precharges;
  int     refreshes;
  int     mode_loads;
  int     terminates;
  longint refresh_interval_max;
  longint busy_cycles;

  // last messages, for testbenches that expect a violation
  string  recent [16];

  task automatic violation(input string text);
    recent[violations % 16] = text;
    violations++;
    $error("sdram_model: %s at %0t", text, $time);
  endtask

  // mode register
  bit       mode_loaded;
  int       cas_latency;
  int       burst_length;
  bit       single_write;

  // bank state
  bit          open_bank [4];
  logic [11:0] open_row [4];
  longint      t_activate [4];
  longint      t_precharge [4];
  longint      t_write_data [4];
  bit          ras_max_flagged [4];
  longint      t_activate_any;
  longint      t_refresh;
  longint      edge_count;
  longint      edge_mode;

  // initialisation
  bit       init_precharged;
  int       init_refreshes;
  bit       init_done;
  longint   t_init_done;

  // refresh bookkeeping
  longint   refresh_time [REFRESH_ROWS];
  longint   refresh_count;
  longint   refreshes_after_init;
  bit       row_age_flagged;
  bit       owed_flagged;

  // burst in progress
  bit          burst_active;
  bit          burst_read;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_start;
  int          burst_index;
  int          burst_beats;

  // read pipeline, entry i fetched i edges ago
  logic [31:0] pipe_data [4];
  bit          pipe_valid [4];
  logic [3:0]  dqm_history [4];

  // output driver
  logic [31:0] drive_next_data;
  logic [3:0]  drive_next_enable;
  logic [31:0] dq_value;
  logic [3:0]  dq_enable;

  // read data changes, with their times
  longint      hold_time [$];
  longint      valid_time [$];
  logic [31:0] valid_data [$];
  logic [3:0]  valid_enable [$];
  event        queued;

  // input and clock edge times
  longint      t_input_change;
  longint      t_clock_rise;
  longint      t_clock_previous;

  for (genvar b = 0; b < 4; b++) begin : g_dq
    assign sd_dq[8*b +: 8] = dq_enable[b] ? dq_value[8*b +: 8] : 8'bz;
  end

  initial begin
    violations = 0;
    unwritten_reads = 0;
    row_wraps = 0;
    cycles = 0;
    read_beats = 0;
    write_beats = 0;
    activates = 0;
    precharges = 0;
    refreshes = 0;
    mode_loads = 0;
    terminates = 0;
    refresh_interval_max = 0;
    busy_cycles = 0;
    mode_loaded = 1'b0;
    cas_latency = 3;
    burst_length = 1;
    single_write = 1'b0;
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 1'b0;
      open_row[b] = '0;
      t_activate[b] = -1_000_000_000;
      t_precharge[b] = -1_000_000_000;
      t_write_data[b] = -1_000_000_000;
      ras_max_flagged[b] = 1'b0;
      pipe_valid[b] = 1'b0;
      pipe_data[b] = '0;
      dqm_history[b] = '0;
    end
    t_activate_any = -1_000_000_000;
    t_refresh = -1_000_000_000;
    edge_count = 0;
    edge_mode = -100;
    init_precharged = 1'b0;
    init_refreshes = 0;
    init_done = 1'b0;
    t_init_done = 0;
    refresh_count = 0;
    refreshes_after_init = 0;
    row_age_flagged = 1'b0;
    owed_flagged = 1'b0;
    burst_active = 1'b0;
    burst_read = 1'b0;
    burst_bank = '0;
    burst_start = '0;
    burst_index = 0;
    burst_beats = 0;
    drive_next_data = '0;
    drive_next_enable = '0;
    dq_value = '0;
    dq_enable = '0;
    t_input_change = 0;
    t_clock_rise = 0;
    t_clock_previous = 0;
  end

  // input setup and hold
  always @(sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm) begin
    t_input_change = $time;
    if (CHECK_IO_TIMING && init_done && $time - t_clock_rise < T_IH_PS)
      violation($sformatf("input hold %0d ps after sd_clk", $time - t_clock_rise));
  end

  // column of beat i, a full-page burst wraps inside the row
  function automatic logic [8:0] burst_column(input logic [8:0] start, input int index, input int length);
    int mask;
    mask = length - 1;
    return 9'((int'(start) & ~mask) | ((int'(start) + index) & mask));
  endfunction

  function automatic string command_name(input logic [2:0] command);
    case (command)
      CMD_ACTIVE:    return "ACTIVE";
      CMD_READ:      return "READ";
      CMD_WRITE:     return "WRITE";
      CMD_TERMINATE: return "BURST TERMINATE";
      CMD_PRECHARGE: return "PRECHARGE";
      CMD_REFRESH:   return "AUTO REFRESH";
      CMD_MODE:      return "LOAD MODE REGISTER";
      default:       return "NOP";
    endcase
  endfunction

  task automatic check_bank_idle(input string what, input int bank);
    if (open_bank[bank])
      violation($sformatf("%s with bank %0d open", what, bank));
    else if ($time - t_precharge[bank] < t_rp)
      violation($sformatf("tRP: %s %0d ps after precharge of bank %0d", what,
                          $time - t_precharge[bank], bank));
  endtask

  task automatic close_bank(input int bank);
    if (open_bank[bank]) begin
      if ($time - t_activate[bank] < T_RAS_PS)
        violation($sformatf("tRAS: bank %0d precharged %0d ps after activate", bank,
                            $time - t_activate[bank]));
      if ($time - t_write_data[bank] < T_WR_PS)
        violation($sformatf("tWR: bank %0d precharged %0d ps after write data", bank,
                            $time - t_write_data[bank]));
      t_precharge[bank] = $time;
    end
    open_bank[bank] = 1'b0;
    if (burst_active && burst_bank == 2'(bank)) burst_active = 1'b0;
  endtask

  task automatic start_burst(input bit read, input logic [1:0] bank, input logic [8:0] column,
                             input bit auto_precharge);
    string what;
    what = read ? "READ" : "WRITE";
    if (!init_done) violation($sformatf("%s before initialisation completed", what));
    if (!mode_loaded) violation($sformatf("%s with the mode register not loaded", what));
    if (!open_bank[bank]) begin
      violation($sformatf("%s to closed bank %0d", what, bank));
      return;
    end
    if ($time - t_activate[bank] < t_rcd)
      violation($sformatf("tRCD: %s %0d ps after activate of bank %0d", what,
                          $time - t_activate[bank], bank));
    if (auto_precharge) violation("auto precharge is not modelled");
    burst_active = 1'b1;
    burst_read = read;
    burst_bank = bank;
    burst_start = column;
    burst_index = 0;
    burst_beats = (!read && single_write) ? 1 : burst_length;
  endtask

  // oldest refresh of the row that the next AUTO REFRESH covers
  function automatic longint oldest_refresh();
    return refresh_count >= REFRESH_SPAN ? refresh_time[int'(refresh_count % REFRESH_SPAN)] : t_init_done;
  endfunction

  task automatic count_refresh();
    if (init_done && $time - oldest_refresh() > T_REF_WINDOW_PS)
      violation($sformatf("row %0d refreshed %0d ns after its previous refresh",
                          refresh_count % REFRESH_SPAN, ($time - oldest_refresh()) / 1000));
    if (init_done && refreshes_after_init > 0 && $time - t_refresh > refresh_interval_max)
      refresh_interval_max = $time - t_refresh;
    refresh_time[int'(refresh_count % REFRESH_SPAN)] = $time;
    refresh_count++;
    if (init_done) refreshes_after_init++;
    row_age_flagged = 1'b0;
  endtask

  // command decoder
  // The model keeps its state in blocking assignments on purpose, so that
  // every check sees the effect of the command before it.
  /* verilator lint_off BLKSEQ */
  always @(posedge sd_clk) begin : decode
    logic [2:0]  command;
    logic [22:0] key;
    logic [8:0]  column;
    logic [31:0] word;
    logic [31:0] bus;
    longint      owed;
    bit          busy;

    t_clock_previous = t_clock_rise;
    t_clock_rise = $time;
    edge_count++;
    cycles++;
    if (edge_count > 2 && t_clock_rise - t_clock_previous < T_CK_PS)
      violation($sformatf("sd_clk period %0d ps", t_clock_rise - t_clock_previous));
    if (CHECK_IO_TIMING && init_done && $time - t_input_change < T_IS_PS)
      violation($sformatf("input setup %0d ps before sd_clk", $time - t_input_change));

    // shift the read pipeline and the DQM history
    for (int i = 3; i > 0; i--) begin
      pipe_data[i] = pipe_data[i - 1];
      pipe_valid[i] = pipe_valid[i - 1];
      dqm_history[i] = dqm_history[i - 1];
    end
    pipe_valid[0] = 1'b0;
    dqm_history[0] = sd_dqm;

    command = sd_cs_n ? CMD_NOP : {sd_ras_n, sd_cas_n, sd_we_n};
    // The part ignores its inputs while CKE is low in the power-up wait, as
    // I/O registers that wake up at 0 can present a command there.
    if (!sd_cke && command != CMD_NOP) begin
      if (init_done || init_precharged)
        violation("command with CKE low, power-down and self refresh are not modelled");
      command = CMD_NOP;
    end
    if (verbose && command != CMD_NOP)
      $display("sdram_model: %0t %s ba %0d a %h", $time, command_name(command), sd_ba, sd_a);

    // check the initialisation order
    if (!init_done && command != CMD_NOP) begin
      if ($time < T_INIT_PS)
        violation($sformatf("%s during the %0d ns power-up wait", command_name(command), T_INIT_PS / 1000));
      else if (!init_precharged && !(command == CMD_PRECHARGE && sd_a[10]))
        violation($sformatf("%s before PRECHARGE ALL in initialisation", command_name(command)));
    end

    // end the burst in progress
    if (command == CMD_READ || command == CMD_WRITE || command == CMD_TERMINATE) begin
      if (command == CMD_TERMINATE && burst_active) terminates++;
      burst_active = 1'b0;
    end

    case (command)
      CMD_ACTIVE: begin
        activates++;
        check_bank_idle("ACTIVE", int'(sd_ba));
        if ($time - t_activate[sd_ba] < t_rc)
          violation($sformatf("tRC: bank %0d activated %0d ps after its last activate", sd_ba,
                              $time - t_activate[sd_ba]));
        if ($time - t_activate_any < T_RRD_PS)
          violation($sformatf("tRRD: activate %0d ps after the last one", $time - t_activate_any));
        if ($time - t_refresh < t_rfc)
          violation($sformatf("tRFC: activate %0d ps after refresh", $time - t_refresh));
        if (edge_count - edge_mode < T_MRD_CK)
          violation("tMRD: activate too soon after mode register load");
        open_bank[sd_ba] = 1'b1;
        open_row[sd_ba] = sd_a[11:0];
        t_activate[sd_ba] = $time;
        t_activate_any = $time;
        ras_max_flagged[sd_ba] = 1'b0;
      end
      CMD_READ:  start_burst(1'b1, sd_ba, sd_a[8:0], sd_a[10]);
      CMD_WRITE: start_burst(1'b0, sd_ba, sd_a[8:0], sd_a[10]);
      CMD_PRECHARGE: begin
        precharges++;
        if (sd_a[10]) begin
          for (int b = 0; b < 4; b++) close_bank(b);
          if (!init_done && $time >= T_INIT_PS) init_precharged = 1'b1;
        end else begin
          close_bank(int'(sd_ba));
        end
      end
      CMD_REFRESH: begin
        refreshes++;
        for (int b = 0; b < 4; b++) check_bank_idle("AUTO REFRESH", b);
        if ($time - t_refresh < t_rfc)
          violation($sformatf("tRFC: refresh %0d ps after refresh", $time - t_refresh));
        if (edge_count - edge_mode < T_MRD_CK)
          violation("tMRD: refresh too soon after mode register load");
        count_refresh();
        t_refresh = $time;
        if (!init_done && init_precharged) init_refreshes++;
      end
      CMD_MODE: begin
        mode_loads++;
        for (int b = 0; b < 4; b++) check_bank_idle("LOAD MODE REGISTER", b);
        if ($time - t_refresh < t_rfc)
          violation($sformatf("tRFC: mode register load %0d ps after refresh", $time - t_refresh));
        if (sd_ba != 2'b00 || sd_a[11:10] != 2'b00 || sd_a[8:7] != 2'b00)
          violation($sformatf("reserved mode register bits set (ba %0d a %h)", sd_ba, sd_a));
        if (sd_a[3]) violation("interleaved bursts are not modelled");
        case (sd_a[6:4])
          3'd2: cas_latency = 2;
          3'd3: cas_latency = 3;
          default: violation($sformatf("CAS latency code %0d", sd_a[6:4]));
        endcase
        case (sd_a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          3'd7: burst_length = COLUMNS;
          default: violation($sformatf("burst length code %0d", sd_a[2:0]));
        endcase
        single_write = sd_a[9];
        mode_loaded = 1'b1;
        edge_mode = edge_count;
      end
      default: ;
    endcase

    // finish initialisation
    if (!init_done && init_precharged && init_refreshes >= 2 && mode_loaded) begin
      init_done = 1'b1;
      t_init_done = $time;
      refreshes_after_init = 0;
      if (verbose) $display("sdram_model: initialised at %0t", $time);
    end

    // check tRAS maximum
    for (int b = 0; b < 4; b++)
      if (open_bank[b] && !ras_max_flagged[b] && $time - t_activate[b] > T_RAS_MAX_PS) begin
        ras_max_flagged[b] = 1'b1;
        violation($sformatf("tRAS max: bank %0d open for %0d ns", b, ($time - t_activate[b]) / 1000));
      end

    // move the burst by one beat
    if (burst_active) begin
      column = burst_column(burst_start, burst_index, burst_beats == 1 ? 1 : burst_length);
      if (burst_index > 0 && column == 9'd0 && burst_length == COLUMNS) begin
        row_wraps++;
        if (ROW_WRAP_IS_ERROR)
          violation($sformatf("%s burst wrapped from column 511 to 0 in bank %0d row %0d",
                              burst_read ? "read" : "write", burst_bank, open_row[burst_bank]));
      end
      key = word_address(burst_bank, open_row[burst_bank], column);
      if (burst_read) begin
        if (!stored(key)) unwritten_reads++;
        pipe_data[0] = peek(key);
        pipe_valid[0] = 1'b1;
      end else begin
        bus = sd_dq;
        word = stored(key) ? fetch(key) : 32'h0;
        for (int b = 0; b < 4; b++)
          if (!sd_dqm[b]) begin
            if ((^bus[8*b +: 8]) === 1'bx) violation($sformatf("write data byte %0d unknown", b));
            word[8*b +: 8] = bus[8*b +: 8];
          end
        if (sd_dqm != 4'hF) store(key, word);
        if (dq_enable != 4'h0) violation("bus contention, write data while read data is driven");
        write_beats++;
        t_write_data[burst_bank] = $time;
      end
      burst_index++;
      if (burst_index >= burst_beats) burst_active = 1'b0;
    end

    // Count the cycles from an ACTIVE to the end of tRP after its PRECHARGE, and
    // refresh with tRFC, so data beats over busy cycles gives the efficiency
    // that the part allows whether or not the controller is saturated.
    busy = burst_active || pipe_valid[1] || pipe_valid[2] || $time - t_refresh < t_rfc;
    for (int b = 0; b < 4; b++)
      if (open_bank[b] || $time - t_precharge[b] < t_rp) busy = 1'b1;
    if (init_done && busy) busy_cycles++;

    // drop read data still in the pipeline on a WRITE
    if (command == CMD_WRITE)
      for (int i = 1; i < 4; i++) pipe_valid[i] = 1'b0;

    // data for the next edge, masked by DQM of the edge before
    drive_next_data = pipe_data[cas_latency - 1];
    drive_next_enable = pipe_valid[cas_latency - 1] ? ~dqm_history[1] : 4'h0;
    if (drive_next_enable != 4'h0) read_beats++;
    hold_time.push_back($time + T_OH_PS);
    valid_time.push_back($time + T_AC_PS);
    valid_data.push_back(drive_next_data);
    valid_enable.push_back(drive_next_enable);
    -> queued;

    // watch row age and owed refreshes
    if (init_done) begin
      if (!row_age_flagged && $time - oldest_refresh() > T_REF_WINDOW_PS) begin
        row_age_flagged = 1'b1;
        violation($sformatf("row %0d not refreshed within %0d ns", refresh_count % REFRESH_SPAN,
                            T_REF_WINDOW_PS / 1000));
      end
      owed = ($time - t_init_done) / t_refi - refreshes_after_init;
      if (owed > REFRESH_OWED_MAX && !owed_flagged) begin
        owed_flagged = 1'b1;
        violation($sformatf("%0d refreshes owed, average interval above %0d ns", owed, t_refi / 1000));
      end else if (owed <= REFRESH_OWED_MAX) begin
        owed_flagged = 1'b0;
      end
    end
  end


  // Read data leaves tAC after the edge and turns unknown tOH after the next.
  // A testbench can fold the board's round trip into both, so they may exceed
  // a clock period, and the changes are queued with their times.

  initial begin : hold_driver
    forever begin
      while (hold_time.size() == 0) @(queued);
      // verilator lint_off ZERODLY
      if (hold_time[0] > $time) #(hold_time[0] - $time);
      // verilator lint_on ZERODLY
      void'(hold_time.pop_front());
      if (dq_enable != 4'h0) dq_value = 'x;
    end
  end

  initial begin : valid_driver
    forever begin
      while (valid_time.size() == 0) @(queued);
      // verilator lint_off ZERODLY
      if (valid_time[0] > $time) #(valid_time[0] - $time);
      // verilator lint_on ZERODLY
      void'(valid_time.pop_front());
      dq_value = valid_data.pop_front();
      dq_enable = valid_enable.pop_front();
    end
  end
  /* verilator lint_on BLKSEQ */

  function automatic string summary();
    return $sformatf("%0d cycles, %0d read and %0d write beats (%0.1f %%), %0d activates, %0d refreshes, longest refresh interval %0d ns, %0d row wraps, %0d violations",
                     cycles, read_beats, write_beats,
                     cycles == 0 ? 0.0 : 100.0 * real'(read_beats + write_beats) / real'(cycles),
                     activates, refreshes, refresh_interval_max / 1000, row_wraps, violations);
  endfunction

endmodule
