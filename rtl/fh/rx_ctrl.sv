// Receiver control, clock monitor and relock sequencer

module rx_ctrl #(
  parameter int LOSS_CYCLES     = 64,
  parameter int PRESENT_CHANGES = 64,
  parameter int STEP_CYCLES     = 16
) (
  input  logic        clk_sdram,
  input  logic        rst_n,

  // Local register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  // Only RX_CTRL has writable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // From the clk_fh domain, all asynchronous here
  input  logic        fh_toggle,
  input  logic        fh_running,
  input  logic [3:0]  fh_block_lock,
  input  logic [3:0]  fh_eye_trained,
  input  logic [27:0] fh_delay_tap,
  input  logic [63:0] fh_crc_errors_gray,
  input  logic [63:0] fh_header_errors_gray,

  // Clock restart and reset request, static levels into the clk_fh side
  output logic        eclk_stop,
  output logic        div_rst,
  output logic        fh_reset_req,

  output logic        fh_clock_lost
);

  // Cross the status from clk_fh
  logic         toggle;
  logic         running;
  logic [3:0]   block_lock;
  logic [3:0]   eye_trained;
  logic [27:0]  delay_tap;
  logic [127:0] counters_gray;

  logic [9:0]   status_sync;
  logic [27:0]  delay_tap_sync;
  logic [127:0] counters_sync;

  lib_sync2 #(.W(10)) u_sync_status (
    .clk(clk_sdram), .rst_n,
    .d({fh_toggle, fh_running, fh_block_lock, fh_eye_trained}),
    .q(status_sync)
  );

  // The taps are read only while their lane shows trained, when they are stable
  lib_sync2 #(.W(28)) u_sync_tap (.clk(clk_sdram), .rst_n, .d(fh_delay_tap), .q(delay_tap_sync));

  lib_sync2 #(.W(128)) u_sync_counters (
    .clk(clk_sdram), .rst_n,
    .d({fh_header_errors_gray, fh_crc_errors_gray}), .q(counters_sync)
  );

  // Register every synchronizer output once more. The synchronizers sit
  // next to the receiver, and this stage lets the placer put the copies
  // beside the logic that reads them.
  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      {toggle, running, block_lock, eye_trained} <= '0;
      delay_tap     <= '0;
      counters_gray <= '0;
    end else begin
      {toggle, running, block_lock, eye_trained} <= status_sync;
      delay_tap     <= delay_tap_sync;
      counters_gray <= counters_sync;
    end
  end

  // Clock monitor. The present, stable and first-change flags are flops that
  // hold exactly what a compare of quiet and changes would give, computed a
  // cycle early from the counters' next values.
  logic       toggle_last;
  logic       toggle_change;
  logic [6:0] quiet;
  logic [6:0] changes;
  logic       clock_present;
  logic       clock_stable;
  logic       first_change;

  assign toggle_change = toggle ^ toggle_last;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last   <= 1'b0;
      quiet         <= 7'(LOSS_CYCLES);
      changes       <= '0;
      clock_present <= 1'b0;
      clock_stable  <= 1'b0;
      first_change  <= 1'b0;
    end else begin
      toggle_last <= toggle;
      if (toggle_change) quiet <= '0;
      else if (clock_present) quiet <= quiet + 1'b1;
      clock_present <= toggle_change || (clock_present && quiet != 7'(LOSS_CYCLES - 1));

      if (!clock_present) changes <= '0;
      else if (toggle_change && !clock_stable) changes <= changes + 1'b1;
      clock_stable <= clock_present && (clock_stable || (toggle_change && changes == 7'(PRESENT_CHANGES - 1)));
      first_change <= clock_present && (toggle_change && !clock_stable ? changes == 7'd0 : changes == 7'd1);
    end
  end

  // Register port arrival. The target that drives the port sits across the
  // die, so every input is registered first.
  logic        port_req;
  logic        port_we;
  logic [5:0]  port_addr;
  logic [2:0]  port_wdata;
  logic        selected;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      port_req   <= 1'b0;
      port_we    <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
      selected   <= 1'b0;
    end else begin
      port_req   <= reg_req;
      port_we    <= reg_we;
      port_addr  <= reg_addr[5:0];
      port_wdata <= reg_wdata[2:0];
      selected   <= reg_addr[15:6] == 10'h041;
    end
  end

  // Decode the access into registered strobes
  localparam int READS = 15;

  logic             write_ctrl;
  logic             answer;
  logic [READS-1:0] read_select;
  logic [2:0]       write_data;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl  <= 1'b0;
      answer      <= 1'b0;
      read_select <= '0;
      write_data  <= '0;
    end else begin
      write_ctrl <= port_req && selected && port_we && port_addr == 6'h00;
      answer     <= port_req && selected;
      write_data <= port_wdata;
      for (int slot = 0; slot < READS; slot++)
        read_select[slot] <= port_req && selected && !port_we && port_addr == 6'(4 * slot);
    end
  end

  // Control bits written by the host. restart is kept as a flop equal to
  // ctrl_enable && (ctrl_auto || retrain), loaded from the same next values.
  logic ctrl_enable;
  logic ctrl_auto;
  logic retrain;
  logic restart;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_auto   <= 1'b1;
      retrain     <= 1'b0;
      restart     <= 1'b1;
    end else begin
      retrain <= 1'b0;
      restart <= ctrl_enable && ctrl_auto;
      if (write_ctrl) begin
        ctrl_enable <= write_data[0];
        retrain     <= write_data[1];
        ctrl_auto   <= write_data[2];
        restart     <= write_data[0] && (write_data[1] || write_data[2]);
      end
    end
  end

  // Relock sequencer, one flop per state
  localparam logic [2:0] S_RUN     = 3'd0;
  localparam logic [2:0] S_LOST    = 3'd1;
  localparam logic [2:0] S_STOP    = 3'd2;
  localparam logic [2:0] S_RESET   = 3'd3;
  localparam logic [2:0] S_RELEASE = 3'd4;
  localparam logic [2:0] S_START   = 3'd5;
  localparam logic [2:0] S_TRAIN   = 3'd6;
  localparam logic [2:0] S_HOLD    = 3'd7;

  logic [7:0] in_state;
  logic [7:0] next_state;
  logic [2:0] state;

  // step, start_wait and start_changes count only in their own states and
  // rest at zero elsewhere, so each end flag is registered a cycle early.
  logic [4:0] step;
  logic       step_done;
  logic [7:0] start_wait;
  logic       start_timeout;
  logic [2:0] start_changes;
  logic       start_seen;
  logic       all_locked;

  // Decide the transitions
  logic lost_to_stop, lost_to_hold, hold_to_lost, hold_to_stop;
  logic running_lost, running_to_hold, running_retrain, train_to_run;

  assign lost_to_stop    = in_state[S_LOST] && clock_stable && restart;
  assign lost_to_hold    = in_state[S_LOST] && clock_stable && !restart;
  assign hold_to_lost    = in_state[S_HOLD] && !clock_present;
  assign hold_to_stop    = in_state[S_HOLD] && clock_present && restart;
  assign running_lost    = (in_state[S_TRAIN] || in_state[S_RUN]) && !clock_present;
  assign running_to_hold = (in_state[S_TRAIN] || in_state[S_RUN]) && clock_present && !ctrl_enable;
  assign running_retrain = (in_state[S_TRAIN] || in_state[S_RUN]) && clock_present && ctrl_enable && retrain;
  assign train_to_run    = in_state[S_TRAIN] && clock_present && ctrl_enable && !retrain && all_locked;

  always_comb begin
    next_state[S_LOST]    = (in_state[S_LOST] && !clock_stable) || hold_to_lost || running_lost ||
                            (in_state[S_START] && !start_seen && start_timeout);
    next_state[S_HOLD]    = lost_to_hold || (in_state[S_HOLD] && clock_present && !restart) || running_to_hold;
    next_state[S_STOP]    = lost_to_stop || hold_to_stop || running_retrain || (in_state[S_STOP] && !step_done);
    next_state[S_RESET]   = (in_state[S_STOP] && step_done) || (in_state[S_RESET] && !step_done);
    next_state[S_RELEASE] = (in_state[S_RESET] && step_done) || (in_state[S_RELEASE] && !step_done);
    next_state[S_START]   = (in_state[S_RELEASE] && step_done) || (in_state[S_START] && !start_seen && !start_timeout);
    next_state[S_TRAIN]   = (in_state[S_START] && start_seen) ||
                            (in_state[S_TRAIN] && clock_present && ctrl_enable && !retrain && !all_locked);
    next_state[S_RUN]     = train_to_run || (in_state[S_RUN] && clock_present && ctrl_enable && !retrain);
  end

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      in_state      <= 8'(1) << S_LOST;
      state         <= S_LOST;
      step          <= '0;
      step_done     <= 1'b0;
      start_wait    <= '0;
      start_timeout <= 1'b0;
      start_changes <= '0;
      start_seen    <= 1'b0;
      all_locked    <= 1'b0;
    end else begin
      in_state   <= next_state;
      all_locked <= block_lock == 4'hF;

      // Encode the state for RX_STATUS a cycle later
      for (int code = 0; code < 8; code++)
        if (in_state[code]) state <= 3'(code);

      if (in_state[S_STOP] || in_state[S_RESET] || in_state[S_RELEASE]) begin
        step      <= step_done ? 5'd0 : step + 1'b1;
        step_done <= !step_done && step == 5'(STEP_CYCLES - 2);
      end else begin
        step      <= '0;
        step_done <= 1'b0;
      end

      if (in_state[S_START]) begin
        start_wait    <= start_wait + 1'b1;
        start_timeout <= start_wait == 8'(2 * LOSS_CYCLES - 1);
        if (toggle_change) start_changes <= start_changes + 1'b1;
        start_seen    <= toggle_change ? start_changes == 3'd3 : start_changes == 3'd4;
      end else begin
        start_wait    <= '0;
        start_timeout <= 1'b0;
        start_changes <= '0;
        start_seen    <= 1'b0;
      end
    end
  end

  // Relock time and counts. The sequencer's events are registered first, so
  // timing, relock_cycles and the counts follow them one cycle later with the
  // same values. timing_now is what timing would be without that register.
  logic [31:0] relock_cycles;
  logic [31:0] relock_time;
  logic [31:0] relocks;
  logic [31:0] clock_losses;
  logic        timing;
  logic        timing_now;
  logic        start_event, stop_event, lock_event, loss_event;

  assign timing_now = !stop_event && (start_event || timing);

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      start_event   <= 1'b0;
      stop_event    <= 1'b0;
      lock_event    <= 1'b0;
      loss_event    <= 1'b0;
      relock_cycles <= '0;
      relock_time   <= '0;
      relocks       <= '0;
      clock_losses  <= '0;
      timing        <= 1'b0;
    end else begin
      // Record the events of this cycle
      start_event <= (in_state[S_LOST] && first_change && !timing_now) || hold_to_stop || running_retrain;
      stop_event  <= (in_state[S_LOST] && !clock_present) || (in_state[S_HOLD] && !hold_to_stop) ||
                     running_lost || train_to_run;
      lock_event  <= train_to_run;
      loss_event  <= hold_to_lost || running_lost;

      // Act on them, a loss in S_LOST winning over a start
      if (start_event) relock_cycles <= '0;
      else if (timing) relock_cycles <= relock_cycles + 1'b1;

      if (stop_event) timing <= 1'b0;
      else if (start_event) timing <= 1'b1;

      if (loss_event) clock_losses <= clock_losses + 1'b1;

      if (lock_event) begin
        relocks     <= relocks + 1'b1;
        relock_time <= relock_cycles;
      end
    end
  end

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      eclk_stop     <= 1'b0;
      div_rst       <= 1'b0;
      fh_reset_req  <= 1'b1;
      fh_clock_lost <= 1'b1;
    end else begin
      eclk_stop     <= in_state[S_STOP] || in_state[S_RESET] || in_state[S_RELEASE];
      div_rst       <= in_state[S_RESET];
      fh_reset_req  <= !in_state[S_TRAIN] && !in_state[S_RUN];
      fh_clock_lost <= !in_state[S_TRAIN] && !in_state[S_RUN];
    end
  end

  // Error counters. The decoded counts appear three cycles behind the
  // running flag, so a clk_fh reset stops the accumulation before its zeroed
  // counters arrive, and the counts resume from the new values.
  logic [127:0] counters_gray_delay;
  logic [15:0]  nibbles [8];
  logic [15:0]  binary [8];
  logic [15:0]  previous [8];
  logic [15:0]  delta [8];
  logic [31:0]  totals [8];
  logic [3:0]   settle;

  // Gray to binary in two steps of at most four inputs per bit: each nibble
  // decoded on its own, then the parities of the nibbles above added
  function automatic logic [15:0] nibble_decode(input logic [15:0] gray);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) value[i] = ^(gray[i - i % 4 +: 4] >> (i % 4));
    return value;
  endfunction

  function automatic logic [15:0] nibble_join(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = value[i];
      for (int upper = i / 4 + 1; upper < 4; upper++) result[i] = result[i] ^ value[4 * upper];
    end
    return result;
  endfunction

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      counters_gray_delay <= '0;
      settle              <= '0;
      for (int index = 0; index < 8; index++) begin
        nibbles[index]  <= '0;
        binary[index]   <= '0;
        previous[index] <= '0;
        delta[index]    <= '0;
        totals[index]   <= '0;
      end
    end else begin
      counters_gray_delay <= counters_gray;
      if (!running) settle <= '0;
      else if (settle != 4'd8) settle <= settle + 1'b1;

      // Decode, difference, then accumulate, one register apart
      for (int index = 0; index < 8; index++) begin
        nibbles[index]  <= nibble_decode(counters_gray_delay[16 * index +: 16]);
        binary[index]   <= nibble_join(nibbles[index]);
        previous[index] <= binary[index];
        delta[index]    <= settle == 4'd8 ? binary[index] - previous[index] : 16'd0;
        totals[index]   <= totals[index] + 32'(delta[index]);
      end
    end
  end

  // Register reads, selected a cycle ahead and combined as an AND-OR
  logic [31:0] read_source [READS];

  always_comb begin
    read_source[0] = {29'd0, ctrl_auto, 1'b0, ctrl_enable};
    read_source[1] = {19'd0, (state >= S_STOP) && (state <= S_TRAIN), state, clock_present, eye_trained, block_lock};
    read_source[2] = '0;
    for (int lane = 0; lane < 4; lane++)
      read_source[2][8 * lane +: 7] = eye_trained[lane] ? delay_tap[7 * lane +: 7] : 7'd0;
    read_source[3] = '0;
    for (int index = 0; index < 8; index++) read_source[4 + index] = totals[index];
    read_source[12] = relocks;
    read_source[13] = clock_losses;
    read_source[14] = relock_time >> 10;
  end

  // Combine each half of the sources, then OR the halves a cycle later, so
  // that the read data never passes a deep AND-OR between distant flops
  localparam int LOW_READS = 8;

  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [31:0] read_low_r;
  logic [31:0] read_high_r;
  logic        answered;

  always_comb begin
    read_low  = '0;
    read_high = '0;
    for (int slot = 0; slot < READS; slot++)
      if (read_select[slot]) begin
        if (slot < LOW_READS) read_low = read_low | read_source[slot];
        else read_high = read_high | read_source[slot];
      end
  end

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      read_low_r  <= '0;
      read_high_r <= '0;
      answered    <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      read_low_r  <= read_low;
      read_high_r <= read_high;
      answered    <= answer;
      reg_ack     <= answered;
      reg_rdata   <= read_low_r | read_high_r;
    end
  end

endmodule
